# ==============================================================================
# eco_function.tcl: functional patch on the routed database
# ==============================================================================

set_thread_count $::env(NUM_CORES)
set eco_dir $::env(ECO_DIR)

# ------------------------------------------------------------------------------
# Libraries, design and constraints
# ------------------------------------------------------------------------------
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach { corner kit } { slow SS fast FF } {
  foreach vt { LVT SLVT } {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${kit}_nldm_*.lib*] {
      if { ![string match *FAKE* $lib] } { read_liberty -corner $corner $lib }
    }
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${kit}_nldm_220122.lib.gz
  foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] global_route.tcl]

# The cells that the flow bars stay barred in the ECO's repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICG* *_ASAP7_75t_R}

set ::db    [ord::get_db]
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
set dbu     $::dbu

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
array set start_master {}
array set ::start_place {}
foreach inst [$::block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set ::start_place([$inst getName]) [$inst getLocation]
}
set start_insts [array size start_master]

proc count_moved { stage } {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [info exists ::start_place($name)] && $::start_place($name) ne [$inst getLocation] } { lappend moved $name }
  }
  utl::info FLW 984 "ECO: [llength $moved] start cells moved after $stage [lrange $moved 0 4]"
}

# Fill and decap give way to the new cells and are placed again at the end.
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch commands
# ------------------------------------------------------------------------------
# Names come from a Verilog netlist, where the database escapes brackets.
proc escaped { name } {
  return [string map { "\[" "\\\[" "\]" "\\\]" } $name]
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } { set net [$::block findNet [escaped $name]] }
  if { $net eq "NULL" } { utl::error FLW 970 "ECO: no net $name" }
  return $net
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } { set inst [$::block findInst [escaped $name]] }
  if { $inst eq "NULL" } { utl::error FLW 971 "ECO: no instance $name" }
  return $inst
}

set ::eco_cells {}
set ::eco_flops {}
set ::eco_unit [dict create]
set ::eco_anchor [dict create]
set ::eco_clock [dict create]
set ::eco_rewired {}

proc eco_net { name } {
  odb::dbNet_create $::block $name
}

set ::is_new [dict create]
set ::is_flop [dict create]
set ::is_fixed [dict create]

proc eco_cell { name master pins anchor unit } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  dict set ::is_new $name 1
  foreach { pin net } $pins { [$inst findITerm $pin] connect [find_net $net] }
  lappend ::eco_cells $inst
  dict set ::eco_unit $name $unit
  dict set ::eco_anchor $name $anchor
}

proc eco_flop { name master d qn clock anchor unit } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [escaped $name]]
  [$inst findITerm D] connect [find_net $d]
  [$inst findITerm QN] connect [find_net $qn]
  lappend ::eco_cells $inst
  lappend ::eco_flops $inst
  dict set ::is_new [$inst getName] 1
  dict set ::is_flop [$inst getName] 1
  dict set ::eco_unit [$inst getName] $unit
  dict set ::eco_anchor [$inst getName] $anchor
  dict set ::eco_clock [$inst getName] $clock
}

proc eco_rewire { name pin net } {
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  if { $old ne "NULL" } { lappend ::eco_rewired $old }
}

# Setup slack of each start net that the patch reads, before it does
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
set ::start_slack [dict create]
set handle [open $::env(ECO_PATCH)]
foreach line [split [read $handle] "\n"] {
  if { [lindex $line 0] ne "eco_cell" } { continue }
  foreach { pin name } [lindex $line 3] {
    if { [string match eco_* $name] || [dict exists $::start_slack $name] } { continue }
    set net [find_net $name]
    set slack 1e9
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { [llength $pin] == 1 } {
        set value [get_property $pin slack_max]
        if { [string is double -strict $value] } { set slack [expr { min($slack, $value) }] }
      }
    }
    dict set ::start_slack [$net getName] $slack
  }
}
close $handle
set tight 0
dict for { name slack } $::start_slack { if { $slack < $::env(ECO_ISOLATION_SLACK) } { incr tight } }
utl::info FLW 985 "ECO: the patch reads [dict size $::start_slack] start nets, $tight of them with less than $::env(ECO_ISOLATION_SLACK) ps of setup slack"

source $::env(ECO_PATCH)
utl::info FLW 972 "ECO: [llength $::eco_cells] cells added, [llength $::eco_flops] of them flip-flops, [llength $::eco_rewired] pins rewired"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------
# A start gate whose outputs drive nothing after the rewiring is removed, and
# the drivers of its inputs are looked at again.
proc output_iterms { inst } {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { lappend outputs $iterm }
  }
  return $outputs
}

proc net_is_read { net } {
  if { [llength [$net getBTerms]] > 0 } { return 1 }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { return 1 }
  }
  return 0
}

proc removable { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" } { return 0 }
  if { [string match ICG* [$master getName]] } { return 0 }
  set outputs [output_iterms $inst]
  if { [llength $outputs] == 0 } { return 0 }
  foreach iterm $outputs {
    set net [$iterm getNet]
    if { $net ne "NULL" && [net_is_read $net] } { return 0 }
  }
  return 1
}

set ::removed {}
set gone [dict create]
set work {}
foreach net $::eco_rewired {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { lappend work [$iterm getInst] }
  }
}
while { [llength $work] > 0 } {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  if { [dict exists $gone $inst] || ![removable $inst] } { continue }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { lappend inputs $net }
  }
  lappend ::removed [$inst getName]
  dict set gone $inst 1
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { lappend work [$iterm getInst] }
    }
  }
}
foreach net $::eco_rewired {
  if { ![catch { $net getName }] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    catch { odb::dbNet_destroy $net }
  }
}
utl::info FLW 973 "ECO: [llength $::removed] dead gates removed"

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ------------------------------------------------------------------------------
# Isolation of start nets
# ------------------------------------------------------------------------------
# Where the patch reads a start net at two or more pins, one new buffer takes
# those pins, so that the start net's own paths see a single extra load.
set isolated 0
set reads [dict create]
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [string match eco_* [$net getName]] } { continue }
    dict lappend reads [$net getName] $iterm
  }
}
dict for { name iterms } $reads {
  set net [$::block findNet $name]
  set start_loads [expr { [llength [$net getITerms]] - [llength $iterms] - 1 }]
  set slack 1e9
  if { [dict exists $::start_slack $name] } { set slack [dict get $::start_slack $name] }
  if { $start_loads < 1 } { continue }
  if { $slack >= $::env(ECO_ISOLATION_SLACK)
       && ([llength $iterms] < 2 || ([llength $iterms] == 2 && $start_loads < $::env(ECO_ISOLATION_FANOUT))) } {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  incr isolated
  set buffer_net [odb::dbNet_create $::block eco_iso_net$isolated]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::env(ECO_ISOLATION_BUFFER)] eco_iso$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  set anchor ""
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffer_net
    if { $anchor eq "" } { set anchor [dict get $::eco_anchor [[$iterm getInst] getName]] }
  }
  if { $driver ne "NULL" } { set anchor [inst_center $driver] }
  lappend ::eco_cells $buffer
  dict set ::is_new [$buffer getName] 1
  dict set ::is_fixed [$buffer getName] 1
  dict set ::eco_unit [$buffer getName] isolation
  dict set ::eco_anchor [$buffer getName] $anchor
}
utl::info FLW 982 "ECO: $isolated start nets isolated by a buffer"

# ------------------------------------------------------------------------------
# Clock leaves of the new flip-flops
# ------------------------------------------------------------------------------
# A new flip-flop hangs on a leaf net below its own clock gate, or below the
# clock port where it has none: the leaf whose driver is nearest to its place.
# Each new sink delays its leaf a little, so a leaf takes only as many as the
# setup of what its registers launch and the hold at their inputs can pay for.
proc clock_leaves { root_net } {
  set leaves {}
  set queue [list $root_net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if { [$iterm isOutputSignal] } { continue }
      if { [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]] } {
        incr sinks
      } elseif { [regexp {^(BUF|CLKBUF|INV|HB)} [$master getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } { lappend queue [$out getNet] }
        }
      }
    }
    if { $sinks > 0 } { lappend leaves $net }
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return "NULL"
}

# A leaf also needs setup slack on the paths that its registers launch and hold
# slack at their inputs, since each new sink delays it a little.
proc pin_slack { inst pin property } {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if { [llength $found] != 1 } { return 1e9 }
  set value [get_property $found $property]
  if { ![string is double -strict $value] } { return 1e9 }
  return $value
}

# A register at a port is held to the port-register skew, so its leaf takes
# no new sink.
proc at_port { net } {
  if { $net eq "NULL" } { return 0 }
  if { [llength [$net getBTerms]] > 0 } { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } { continue }
    set other [expr { [$iterm isOutputSignal] ? "A" : "Y" }]
    set next [[$inst findITerm $other] getNet]
    if { $next ne "NULL" && [llength [$next getBTerms]] > 0 } { return 1 }
  }
  return 0
}

set ::leaf_room [dict create]
proc leaf_room { leaf } {
  set name [$leaf getName]
  if { ![dict exists $::leaf_room $name] } {
    set launch 1e9
    set hold 1e9
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || [dict exists $::is_new [$inst getName]] } { continue }
      if { [$inst findITerm D] ne "NULL" && ([at_port [[$inst findITerm D] getNet]] || [at_port [[$inst findITerm QN] getNet]]) } {
        set launch -1e9
      }
      set launch [expr { min($launch, [pin_slack $inst QN slack_max]) }]
      set hold [expr { min($hold, [pin_slack $inst D slack_min], [pin_slack $inst SI slack_min]) }]
    }
    set by_setup [expr { int(floor(($launch - $::env(ECO_LEAF_SETUP_SLACK)) / $::env(ECO_LEAF_SETUP_COST))) }]
    set by_hold [expr { int(floor(($hold - $::env(ECO_LEAF_HOLD_SLACK)) / $::env(ECO_LEAF_HOLD_COST))) }]
    dict set ::leaf_room $name [expr { max(0, min($::env(ECO_LEAF_CAP), $by_setup, $by_hold)) }]
  }
  return [dict get $::leaf_room $name]
}

set ::added_on_leaf [dict create]
set ::leaves_of [dict create]
set ::leaves_over 0

proc leaves_below { clock } {
  if { ![dict exists $::leaves_of $clock] } {
    lassign [split $clock :] kind source
    if { $kind eq "port" } {
      set root [[$::block findBTerm $source] getNet]
    } else {
      set root [[[find_inst $source] findITerm GCLK] getNet]
    }
    dict set ::leaves_of $clock [clock_leaves $root]
  }
  return [dict get $::leaves_of $clock]
}

proc nearest_leaf { leaves anchor room } {
  set best ""
  set best_cost 1e18
  foreach leaf $leaves {
    set used 0
    if { [dict exists $::added_on_leaf [$leaf getName]] } { set used [dict get $::added_on_leaf [$leaf getName]] }
    if { $room && $used >= [leaf_room $leaf] } { continue }
    set driver [net_driver $leaf]
    if { $driver eq "NULL" } { continue }
    lassign [inst_center $driver] x y
    set cost [expr { abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) }]
    if { $cost < $best_cost } { set best $leaf; set best_cost $cost }
  }
  return $best
}

proc hang_on_leaf { flop anchor } {
  set name  [$flop getName]
  set clock [dict get $::eco_clock $name]
  set leaves [leaves_below $clock]
  set best [nearest_leaf $leaves $anchor 1]
  if { $best eq "" } {
    # No leaf has room: the nearest takes it all the same.
    incr ::leaves_over
    set best [nearest_leaf $leaves $anchor 0]
  }
  if { $best eq "" } { utl::error FLW 974 "ECO: no clock leaf for $name below $clock" }
  [$flop findITerm CLK] connect $best
  dict incr ::added_on_leaf [$best getName]
  return $best
}

proc leaf_centre { leaf } {
  set xs 0; set ys 0; set count 0
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if { [dict exists $::is_new [$inst getName]] || [$iterm isOutputSignal] } { continue }
    lassign [inst_center $inst] x y
    incr xs $x; incr ys $y; incr count
  }
  if { $count == 0 } { return "" }
  return [list [expr { $xs / $count }] [expr { $ys / $count }]]
}

# Room is judged on every leaf before any new flip-flop hangs on one, so the
# timing that decides it is the start's with the patch unplaced.
foreach clock [lsort -unique [dict values $::eco_clock]] {
  foreach leaf [leaves_below $clock] { leaf_room $leaf }
}

# A flip-flop is given its leaf first and starts beside that leaf's
# registers, so that its clock wire is as short as theirs and its slew stays
# within the limit.
foreach flop $::eco_flops {
  set name [$flop getName]
  set anchor [dict get $::eco_anchor $name]
  set leaf [hang_on_leaf $flop $anchor]
  set xs 0; set ys 0; set count 0
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if { [dict exists $::is_new [$inst getName]] || [$iterm isOutputSignal] } { continue }
    lassign [inst_center $inst] x y
    incr xs $x; incr ys $y; incr count
  }
  if { $count > 0 } { dict set ::eco_anchor $name [list [expr { $xs / $count }] [expr { $ys / $count }]] }
  dict set ::is_fixed $name 1
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at its anchor and then moves, a few times over, to the
# mean place of the cells that it connects to. Nets of more than 16 pins
# (resets, enables, the scan enable) do not pull.
set core [$::block getCoreArea]
proc clamp { value low high } { return [expr { max($low, min($high, $value)) }] }

foreach inst $::eco_cells {
  set anchor [dict get $::eco_anchor [$inst getName]]
  if { $anchor eq "" } { set anchor [list [expr { ([$core xMin] + [$core xMax]) / 2 }] [expr { ([$core yMin] + [$core yMax]) / 2 }]] }
  $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
  $inst setPlacementStatus PLACED
}
for { set pass 0 } { $pass < 8 } { incr pass } {
  foreach inst $::eco_cells {
    if { [dict exists $::is_fixed [$inst getName]] } { continue }
    set xs 0; set ys 0; set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } { continue }
      set pins [$net getITerms]
      if { [llength $pins] > 16 } { continue }
      foreach other $pins {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } { continue }
        lassign [inst_center $neighbour] x y
        incr xs $x; incr ys $y; incr count
      }
    }
    if { $count > 0 } {
      set x [clamp [expr { $xs / $count }] [$core xMin] [expr { [$core xMax] - 2000 }]]
      set y [clamp [expr { $ys / $count }] [$core yMin] [expr { [$core yMax] - 2000 }]]
      $inst setLocation $x $y
    }
  }
}

# Only the new cells move in legalization.
set locked {}
foreach inst [$::block getInsts] {
  if { [dict exists $::is_new [$inst getName]] } { continue }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
count_moved placement

# On the free clock the leaves are driven by tree buffers, so a flip-flop
# stays where its logic put it and takes the nearest leaf with room.
utl::info FLW 986 "ECO: new flip-flops on [dict size $::added_on_leaf] clock leaves, $::leaves_over of them beyond the room of any leaf"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The chains of each clock must stay within one flip-flop of each other, so
# each chain takes a quota of the new flip-flops. A new flip-flop first goes
# just ahead of the nearest flip-flop of a chain with quota on its own clock
# leaf, so the new hop shares its whole clock path. The rest are appended, a
# leaf at a time, to the ends of the chains that still have quota.
proc scan_target { net } {
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if { $pin eq "SI" } { return [list flop $inst] }
      if { [string match scan_out_buffer_* [$inst getName]] } { return [list out $iterm] }
      if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" } { lappend queue $out }
      }
    }
  }
  return {}
}

proc trace_chain { k } {
  set flops {}
  set net [[$::block findBTerm "scan_in\[$k\]"] getNet]
  for { set step 0 } { $step < 5000 } { incr step } {
    set target [scan_target $net]
    if { [lindex $target 0] ne "flop" } { return [list $flops [lindex $target 1]] }
    set flop [lindex $target 1]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  utl::error FLW 987 "ECO: scan chain $k does not end"
}

proc clock_port { flop } {
  set net [[$flop findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } { return [[lindex [$net getBTerms] 0] getName] }
    set driver [net_driver $net]
    if { $driver eq "NULL" } { return "" }
    set input [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set chain_count $::env(ECO_SCAN_CHAINS)
set chain_of [dict create]
set chain_end [dict create]
set chain_port [dict create]
set chain_leaves [dict create]
set chain_last [dict create]
set chain_flops [dict create]
set length [dict create]
for { set k 0 } { $k < $chain_count } { incr k } {
  lassign [trace_chain $k] flops out
  if { $out eq "" } { utl::error FLW 988 "ECO: scan chain $k does not reach its scan output" }
  dict set chain_end $k $out
  dict set chain_last $k [lindex $flops end]
  dict set chain_flops $k $flops
  dict set length $k [llength $flops]
  dict set chain_port $k [clock_port [lindex $flops 0]]
  dict set chain_leaves $k [dict create]
  foreach flop $flops {
    dict set chain_of [$flop getName] $k
    dict set chain_leaves $k [[[$flop findITerm CLK] getNet] getName] 1
  }
}

# Quotas: the chains of the new flip-flops' clock end equal to one flip-flop,
# the longest start chains taking the larger share.
set quota [dict create]
for { set k 0 } { $k < $chain_count } { incr k } { dict set quota $k 0 }
set by_port [dict create]
foreach flop $::eco_flops { dict incr by_port [clock_port $flop] }
dict for { port added } $by_port {
  set members {}
  set total $added
  for { set k 0 } { $k < $chain_count } { incr k } {
    if { [dict get $chain_port $k] eq $port } { lappend members $k; incr total [dict get $length $k] }
  }
  if { [llength $members] == 0 } { utl::error FLW 989 "ECO: no scan chain on clock $port" }
  set base [expr { $total / [llength $members] }]
  set extra [expr { $total % [llength $members] }]
  set ::length_of $length
  set order [lsort -decreasing -command { apply {{ a b } { expr { [dict get $::length_of $a] - [dict get $::length_of $b] }}} } $members]
  set rank 0
  foreach k $order {
    set target [expr { $base + ($rank < $extra ? 1 : 0) }]
    set share [expr { $target - [dict get $length $k] }]
    if { $share < 0 } { utl::error FLW 990 "ECO: scan chain $k is already longer than $target" }
    dict set quota $k $share
    incr rank
  }
}

# Ahead of a flip-flop of a chain with quota on the same leaf
set ::ahead_of [dict create]
set appended {}
foreach flop [lsort -command { apply {{ a b } { string compare [[[$a findITerm CLK] getNet] getName] [[[$b findITerm CLK] getNet] getName] }} } $::eco_flops] {
  set leaf [[$flop findITerm CLK] getNet]
  lassign [inst_center $flop] fx fy
  set next ""
  set next_cost 1e18
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $flop || [[$iterm getMTerm] getName] ne "CLK" } { continue }
    if { ![dict exists $chain_of [$inst getName]] } { continue }
    if { [dict get $quota [dict get $chain_of [$inst getName]]] <= 0 } { continue }
    lassign [inst_center $inst] x y
    set cost [expr { abs($x - $fx) + abs($y - $fy) }]
    if { $cost < $next_cost } { set next $inst; set next_cost $cost }
  }
  if { $next eq "" } { lappend appended $flop; continue }
  set k [dict get $chain_of [$next getName]]
  dict set ::ahead_of [$next getName] 1
  set si_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $si_net
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  dict set chain_of [$flop getName] $k
  dict incr quota $k -1
}

# The first clock gate above a flip-flop, or its leaf where none stands above
proc clock_group { flop } {
  set net [[$flop findITerm CLK] getNet]
  set leaf [$net getName]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } { break }
    if { [string match ICG* [[$driver getMaster] getName]] } { return "gate [$driver getName]" }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } { break }
  }
  return "leaf $leaf"
}

# A group joins a chain at its last hop between two leaves and two clock
# groups, so that the chain leaves neither and comes back.
proc chain_entry { flops } {
  for { set index [expr { [llength $flops] - 1 }] } { $index > 0 } { incr index -1 } {
    set before [lindex $flops [expr { $index - 1 }]]
    set after  [lindex $flops $index]
    if { [dict exists $::ahead_of [$after getName]] } { continue }
    if { [[[$before findITerm CLK] getNet] getName] ne [[[$after findITerm CLK] getNet] getName]
         && [clock_group $before] ne [clock_group $after] } {
      return $after
    }
  }
  utl::error FLW 995 "ECO: a scan chain has no hop between clock groups"
}

set ::scan_buffers {}
proc scan_hop_buffer { net beside } {
  set index [expr { [llength $::scan_buffers] + 1 }]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::env(ECO_ISOLATION_BUFFER)] eco_scan$index]
  set out [odb::dbNet_create $::block eco_scan_net$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  lassign [inst_center $beside] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::scan_buffers $buffer
  lappend ::eco_cells $buffer
  dict set ::is_new [$buffer getName] 1
  dict set ::eco_unit [$buffer getName] scan
  dict set ::eco_anchor [$buffer getName] [list $x $y]
  return $out
}

# At the ends of the chains that still have quota, on leaves that the chain
# does not visit yet
set inserted_at_end 0
for { set k 0 } { $k < $chain_count } { incr k } {
  while { [dict get $quota $k] > 0 && [llength $appended] > 0 } {
    set pick -1
    set index 0
    foreach flop $appended {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if { [dict get $chain_port $k] eq [clock_port $flop] && ![dict exists [dict get $chain_leaves $k] $leaf] } { set pick $index; break }
      incr index
    }
    if { $pick < 0 } { break }
    set leaf [[[[lindex $appended $pick] findITerm CLK] getNet] getName]
    # The whole leaf's flip-flops go together, as far as the quota reaches.
    set group {}
    set rest {}
    foreach flop $appended {
      if { [[[$flop findITerm CLK] getNet] getName] eq $leaf && [llength $group] < [dict get $quota $k] } {
        lappend group $flop
      } else {
        lappend rest $flop
      }
    }
    set appended $rest
    # The group goes just ahead of the chain's last start flip-flop, which
    # keeps driving the scan output as a port register. The long hops to and
    # from the group get a buffer at their source, so that the flip-flops'
    # own outputs see a short wire.
    set last [chain_entry [dict get $chain_flops $k]]
    set into [$last findITerm SI]
    set before_net [$into getNet]
    $into disconnect
    set se_net [[$last findITerm SE] getNet]
    set net [scan_hop_buffer $before_net [net_driver $before_net]]
    foreach flop $group {
      [$flop findITerm SI] connect $net
      [$flop findITerm SE] connect $se_net
      set net [[$flop findITerm QN] getNet]
      dict set chain_of [$flop getName] $k
      incr inserted_at_end
    }
    $into connect [scan_hop_buffer $net [lindex $group end]]
    dict set chain_leaves $k $leaf 1
    dict incr quota $k -[llength $group]
  }
}
if { [llength $appended] > 0 } {
  utl::error FLW 991 "ECO: [llength $appended] new flip-flops found no scan chain with quota"
}
set locked {}
foreach inst [$::block getInsts] {
  if { [lsearch -exact $::scan_buffers $inst] >= 0 } { continue }
  if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
count_moved "scan buffers"

set lengths {}
for { set k 0 } { $k < $chain_count } { incr k } { lappend lengths [llength [lindex [trace_chain $k] 0]] }
utl::info FLW 992 "ECO: $inserted_at_end new flip-flops at chain ends; chain lengths $lengths"

# ------------------------------------------------------------------------------
# Faster threshold on the patched paths
# ------------------------------------------------------------------------------
# Repair keeps each cell's threshold, so new cells on paths still short of the
# margin take their SLVT twin, whose footprint and pins are those of the LVT
# cell, and the routes stay as they are.
proc same_pins { first second } {
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if { $other eq "NULL" } { return 0 }
    set a {}; set b {}
    foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] { lappend a [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } }
    foreach mpin [$other getMPins] { foreach box [$mpin getGeometry] { lappend b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } }
    if { [lsort $a] ne [lsort $b] } { return 0 }
  }
  return [expr { [$first getWidth] == [$second getWidth] }]
}

set ::vt_swapped [dict create]
proc faster_threshold { } {
 for { set round 0 } { $round < 10 } { incr round } {
  set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 500 -endpoint_path_count 1]
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } { continue }
      set cell [get_property $pin instance]
      set name [get_full_name $cell]
      if { ![dict exists $::is_new $name] || [dict exists $::vt_swapped $name] } { continue }
      set master [get_property $cell ref_name]
      if { ![string match *_ASAP7_75t_L $master] } { continue }
      set twin [regsub {_L$} $master _SL]
      set twin_master [$::db findMaster $twin]
      if { $twin_master eq "NULL" || ![same_pins [$::db findMaster $master] $twin_master] } { continue }
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      dict set ::vt_swapped $name $master
      incr count
    }
  }
  if { $count == 0 } { break }
 }
 utl::info FLW 983 [format "ECO: %d new cells on SLVT; setup %.1f ps, hold %.1f ps" [dict size $::vt_swapped] [sta::worst_slack -max] [sta::worst_slack -min]]
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
proc changed_nets { } {
  set nets [dict create]
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } { dict set nets [$net getName] $net }
    }
  }
  foreach net $::eco_rewired {
    if { ![catch { $net getName }] } { dict set nets [$net getName] $net }
  }
  return [dict values $nets]
}

proc reroute { nets } {
  set rerouted 0
  foreach net $nets {
    if { [catch { $net getWire } wire] } { continue }
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -output_drc $::eco_dir/eco_drc.rpt -verbose 0
  return $rerouted
}

proc extract { name } {
  if { ![info exists ::extraction_corner] } {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::eco_dir/$name.spef
  read_spef -corner slow $::eco_dir/$name.spef
  read_spef -corner fast $::eco_dir/$name.spef
}

set patched_nets [changed_nets]
set rerouted [reroute $patched_nets]
utl::info FLW 976 "ECO: $rerouted nets routed again"
extract patch
utl::info FLW 977 [format "ECO: after the patch, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end > $eco_dir/patch_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $eco_dir/patch_hold.rpt
faster_threshold

# ------------------------------------------------------------------------------
# Timing repair on the patched logic
# ------------------------------------------------------------------------------
# Start cells and nets that the patch did not touch are dont_touch, so repair
# sizes and buffers only the new logic and the nets that reach it.
proc repair_round { round } {
  global margin
  set touched [dict create]
  foreach net [changed_nets] {
    if { ![catch { $net getName } name] } { dict set touched $name 1 }
  }
  set held_cells 0
  set held_nets 0
  set held_places {}
  foreach inst [$::block getInsts] {
    if { [dict exists $::is_new [$inst getName]] } { continue }
    $inst setDoNotTouch 1
    incr held_cells
    if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED; lappend held_places $inst }
  }
  foreach net [$::block getNets] {
    if { [$net isSpecial] || [dict exists $touched [$net getName]] } { continue }
    $net setDoNotTouch 1
    incr held_nets
  }
  utl::info FLW 981 "ECO: $held_cells start cells and $held_nets nets held as dont_touch in repair"

  set before_repair [dict create]
  foreach inst [$::block getInsts] { dict set before_repair [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
  # The new logic gets a fanout and slew bound of its own, which the start
  # cells, held as dont_touch, are not repaired to.
  set_max_fanout $::env(ECO_MAX_FANOUT) [current_design]
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
  repair_design
  if { [sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN) } { repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves }
  if { [sta::worst_slack -min] < $margin } { repair_timing -hold -hold_margin $margin -skip_cell_moves }
  source $::env(ECO_SHIFT_SDC)
  if { [sta::worst_slack -min] < $margin } { repair_timing -hold -hold_margin $margin -skip_cell_moves }
  source $::env(ECO_SDC)
  foreach inst $held_places { $inst setPlacementStatus PLACED }
  count_moved repair

  set repaired {}
  set is_repaired [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName] } {
      lappend repaired $inst
      dict set is_repaired $name 1
    }
  }
  foreach inst [$::block getInsts] { $inst setDoNotTouch 0 }
  foreach net [$::block getNets] { $net setDoNotTouch 0 }
  if { [llength $repaired] > 0 } {
    set locked {}
    foreach inst [$::block getInsts] {
      if { [dict exists $is_repaired [$inst getName]] } { continue }
      if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    count_moved "second placement"
    set nets [dict create]
    foreach inst $repaired {
      if { ![dict exists $::is_new [$inst getName]] } { lappend ::eco_cells $inst; dict set ::is_new [$inst getName] 1 }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } { dict set nets [$net getName] $net }
      }
    }
    set rerouted_repair [reroute [dict values $nets]]
    utl::info FLW 978 "ECO: repair round $round changed [llength $repaired] cells and routed $rerouted_repair nets again"
    extract repair
  } else {
    global_route -end_incremental
    utl::info FLW 978 "ECO: repair round $round changed nothing"
    return 0
  }
  return [llength $repaired]
}

set margin $::env(ECO_HOLD_MARGIN)
for { set round 1 } { $round <= $::env(ECO_REPAIR_ROUNDS) } { incr round } {
  if { [sta::worst_slack -max] >= $::env(ECO_SETUP_MARGIN) && [sta::worst_slack -min] >= $margin } { break }
  if { [repair_round $round] == 0 } { break }
  faster_threshold
}
utl::info FLW 979 [format "ECO: after repair, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]



# ------------------------------------------------------------------------------
# Fill and results
# ------------------------------------------------------------------------------
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
check_placement
global_connect

# Cells of the patch, by unit, and every start cell that moved or changed
set report [open $eco_dir/eco_cells.txt w]
set moved 0
set resized 0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if { ![info exists start_master($name)] || [[$inst getMaster] getType] eq "CORE_SPACER" } { continue }
  if { $::start_place($name) ne [$inst getLocation] } { incr moved; puts $report "moved $name" }
  if { $start_master($name) ne [[$inst getMaster] getName] } { incr resized; puts $report "resized $name" }
}
foreach name $::removed { puts $report "removed $name $start_master($name)" }
foreach inst $::eco_cells {
  set unit "repair"
  if { [dict exists $::eco_unit [$inst getName]] } { set unit [dict get $::eco_unit [$inst getName]] }
  lassign [inst_center $inst] x y
  puts $report [format "added %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $unit \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
close $report
utl::info FLW 980 "ECO: [llength $::eco_cells] cells added, [llength $::removed] removed, $resized start cells resized, $moved moved"

write_db $::env(ECO_RESULT)
