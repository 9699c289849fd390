# ==============================================================================
# post_cts.tcl: SRAM clocks, constraints and repair behind the tree
# ==============================================================================
# Sourced as POST_CTS_TCL. SDC_FILE is unset by now, so the top Makefile
# passes the constraints as CARILLON_SDC and CARILLON_SHIFT_SDC.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(CARILLON_SDC)
source [file join [file dirname [info script]] place.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own, fed from the net of its old
# tree that brings the pin closest to 50 ps before the registers around the
# macro. The early clock covers the macros' 50 ps input hold without delay
# cells, and the read path gains the same time. The clock pin loads 25 fF, so
# the buffer is a large one, and it stands where it taps the net, so that it
# drives the long wire and the tree keeps its own. The routed layout reads
# the lead about 14 ps larger than this placement estimate, which hold at FF
# can use, because there the lead shrinks with the tree while the macros'
# 50 ps stays.
set early      50.0
set radius     20.0
set reach      120.0
set tries      16
set ps_per_um  0.3
set buffer     [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::env(CARILLON_TREE_VT)]

proc pin_xy { iterm } {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
proc arrival { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

# Nets of a tree below its root, through the builder's buffers only, so
# branches behind clock gates stay out
proc tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } { continue }
    lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
  }
  return $nets
}

# Spare flip-flops have their clock pins tied low and are left out.
set clock_pins {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } { continue }
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { continue }
  if { ![string match *DFF* [[$inst getMaster] getName]] && \
       ![string match SDF* [[$inst getMaster] getName]] } { continue }
  lappend clock_pins [list $iterm {*}[pin_xy $iterm]]
}

# An SRAM's clock gate stands at its clock pin and drives it, so the gate
# takes a drive strength that meets the pin's load, and the buffer below feeds
# the gate instead of the pin.
set gate_master [[ord::get_db] findMaster $::env(CARILLON_SRAM_GATE_CELL)]

set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name root gate
  set pin [[$block findInst $name] findITerm clk]
  lassign [pin_xy $pin] x y
  set driven $pin
  if { $gate ne "" } {
    set gate_inst [$block findInst $gate]
    $gate_inst swapMaster $gate_master
    set driven [$gate_inst findITerm CLK]
  }

  set sum 0.0
  set count 0
  foreach item $clock_pins {
    lassign $item iterm px py
    if { abs($px - $x) + abs($py - $y) > $radius } { continue }
    set sum [expr { $sum + [arrival $iterm] }]
    incr count
  }
  if { $count == 0 } { utl::error FLW 941 "No registers within $radius um of $name" }
  set target [expr { $sum / $count - $early }]

  set inst [odb::dbInst_create $block $buffer "sram_clock_buffer_$index"]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $driven connect $net
  set input [$inst findITerm A]
  incr index

  # Nets near the pin, ranked by the arrival that they would give, then
  # timed in turn. The buffer and its wire to the pin were first taken as a
  # fixed 30 ps, which put only leaf nets among the tries and left the pins
  # 20 to 30 ps later than the aim, so the estimate now learns that delay
  # from the nets already timed.
  set candidates {}
  foreach candidate [tree_nets [$block findNet $root]] {
    set source [driver $candidate]
    if { $source eq "" } { continue }
    set distance 1e9
    foreach iterm [$candidate getITerms] {
      lassign [pin_xy $iterm] px py
      if { abs($px - $x) + abs($py - $y) < $distance } {
        set distance [expr { abs($px - $x) + abs($py - $y) }]
        set tap [list [expr { round($px * $dbu) }] [expr { round($py * $dbu) }]]
      }
    }
    if { $distance > $reach } { continue }
    lappend candidates [list [arrival $source] $distance $candidate $tap]
  }
  if { [llength $candidates] == 0 } { utl::error FLW 942 "No clock net within $reach um of $name" }

  set best ""
  set best_error 1e9
  set offsets {}
  set offset 30.0
  for { set try 0 } { $try < $tries && [llength $candidates] > 0 } { incr try } {
    set ranked {}
    set position 0
    foreach item $candidates {
      lassign $item start distance
      lappend ranked [list [expr { abs($start + $offset + $ps_per_um * $distance - $target) }] $position]
      incr position
    }
    set position [lindex [lsort -real -index 0 $ranked] 0 1]
    lassign [lindex $candidates $position] start distance candidate tap
    set candidates [lreplace $candidates $position $position]
    $inst setLocation {*}$tap
    $input connect $candidate
    estimate_parasitics -placement
    set reached [arrival $pin]
    lappend offsets [expr { $reached - $start - $ps_per_um * $distance }]
    set offset [expr { [tcl::mathop::+ {*}$offsets] / [llength $offsets] }]
    set error [expr { abs($reached - $target) }]
    if { $error < $best_error } {
      set best $candidate
      set best_tap $tap
      set best_error $error
    }
    $input disconnect
  }
  $inst setLocation {*}$best_tap
  $input connect $best
  estimate_parasitics -placement
  utl::info FLW 943 [format "%s from %s: %.1f ps, aim %.1f ps (%d registers around)" \
    $name [$best getName] [arrival $pin] $target $count]
}

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_order.tcl]

# ------------------------------------------------------------------------------
# Constraints with the tree's latencies
# ------------------------------------------------------------------------------
# Port delays count from the mean arrival at the registers, and scan ports
# take the clock of their chain's end, so both are read afresh.
source $::env(CARILLON_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing_helper -setup

# SLVT twins go where the tree's timing still needs them, ranked by the slack
# that each gains per leakage that it adds (slvt_swap.tcl). The stage keeps
# hold at every corner at its value before or at the hold margin, whichever
# is less, and aims past zero, since global routing reads setup about 9 ps
# worse than the placement estimate here.
source [file join [file dirname [info script]] slvt_swap.tcl]
set ::carillon_slvt_hold_guard $::env(HOLD_SLACK_MARGIN)
::carillon_slvt_swap $::env(CARILLON_SLVT_CTS_TARGET) $::env(CARILLON_SLVT_MAX_SHARE) \
  $::env(REPORTS_DIR)/slvt_cts.rpt

# The database ahead of hold repair is kept when CARILLON_PRE_HOLD_ODB names
# a file, so that hold slack can be counted against the margin.
if { [info exists ::env(CARILLON_PRE_HOLD_ODB)] && $::env(CARILLON_PRE_HOLD_ODB) ne "" } {
  write_db $::env(CARILLON_PRE_HOLD_ODB)
}

repair_timing_helper -hold {*}$::env(CARILLON_HOLD_REPAIR_ARGS)

# Hold is repaired again under the shift constraints, which time the chains,
# the clock gates and the scan_en tree as they shift.
source $::env(CARILLON_SHIFT_SDC)

# ------------------------------------------------------------------------------
# Scan enable delay
# ------------------------------------------------------------------------------
# In shift mode scan_en may change at the mean hclk arrival, about 150 ps
# ahead of the clk registers, so its tree needs that much delay at the root.
# Buffers go in one at a time between the pin and the tree until scan_en's
# worst hold slack reaches twice the margin. Repair at the leaves would need
# a cell on every leaf net of the tree.
set scan_en_pin    [$block findBTerm scan_en]
set scan_en_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set scan_en_aim    [expr { 2.0 * $::env(HOLD_SLACK_MARGIN) }]
set scan_en_box    [$scan_en_pin getBBox]
set scan_en_x      [expr { ([$scan_en_box xMin] + [$scan_en_box xMax]) / 2 }]
set scan_en_y      [[$block getCoreArea] yMin]

proc scan_en_hold {} {
  set worst 1e9
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

set tail [$scan_en_pin getNet]
for { set index 0 } { $index < 24 && [scan_en_hold] < $scan_en_aim } { incr index } {
  set inst [odb::dbInst_create $block $scan_en_master "scan_en_delay_$index"]
  $inst setLocation $scan_en_x $scan_en_y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_en_delayed_$index"]
  foreach iterm [$tail getITerms] {
    if { [$iterm isInputSignal] } { $iterm connect $net }
  }
  [$inst findITerm A] connect $tail
  [$inst findITerm Y] connect $net
  set tail $net
  estimate_parasitics -placement
}
utl::info FLW 945 [format "scan_en: %d delay buffers, worst hold slack %.1f ps in shift" $index [scan_en_hold]]

repair_timing_helper -hold {*}$::env(CARILLON_HOLD_REPAIR_ARGS)
source $::env(CARILLON_SDC)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
