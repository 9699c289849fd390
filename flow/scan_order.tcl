# ==============================================================================
# scan_order.tcl: scan chains ordered along the clock tree
# ==============================================================================
# Sourced from post_cts.tcl once the tree stands, ahead of every repair.

set block  [ord::get_db_block]
set chains 16
if { [info exists ::env(CARILLON_SCAN_CHAINS)] && $::env(CARILLON_SCAN_CHAINS) ne "" } {
  set chains $::env(CARILLON_SCAN_CHAINS)
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_centre { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc source_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return ""
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Source of a scan net behind any repeaters, as {port name passed} or
# {inst object passed}, with the repeaters passed nearest the source first
proc trace_back { net } {
  set passed {}
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [list port [$bterm getName] $passed] }
    }
    set source [source_inst $net]
    if { $source eq "" } { return [list none "" $passed] }
    if { ![is_repeater $source] } { return [list inst $source $passed] }
    set passed [linsert $passed 0 $source]
    set net [[$source findITerm A] getNet]
  }
}

# Leaf net, the first clock gate above it ("" if none) and the clock port.
# The walk goes up through whatever drives each net, so it does not depend
# on how the tree builder names or sizes its buffers.
proc clock_place { inst } {
  set leaf [[$inst findITerm CLK] getNet]
  set name [$leaf getName]
  if { [info exists ::clock_place_of($name)] } { return $::clock_place_of($name) }
  set gate ""
  set net $leaf
  while { [llength [$net getBTerms]] == 0 } {
    set source [source_inst $net]
    if { $source eq "" } { utl::error FLW 950 "Clock net [$net getName] above [$inst getName] has no driver" }
    set input [$source findITerm CLK]
    if { [string match ICG* [[$source getMaster] getName]] } {
      if { $gate eq "" } { set gate [$source getName] }
    } else {
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { set input $iterm }
      }
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      utl::error FLW 951 "Clock of [$inst getName] stops at [$source getName]"
    }
    set net [$input getNet]
  }
  set ::clock_place_of($name) [list $name $gate [[lindex [$net getBTerms] 0] getName]]
  return $::clock_place_of($name)
}

# Hops by where their flip-flops hang on the tree, and the chain wire from
# port to port in um, each hop taken as the distance between cell centres.
# Flip-flops with no gate above them count as one gate of their clock.
proc chain_figures { flops chains } {
  set figures {leaf 0 gate 0 gates 0}
  set wire 0
  foreach inst $flops {
    lassign [trace_back [[$inst findITerm SI] getNet]] kind source
    if { $kind eq "port" } {
      set wire [expr { $wire + [distance [port_centre $source] [centre $inst]] }]
      continue
    }
    lassign [clock_place $source] launch_leaf launch_gate launch_root
    lassign [clock_place $inst] capture_leaf capture_gate capture_root
    if { $launch_leaf eq $capture_leaf } {
      dict incr figures leaf
    } elseif { "$launch_gate $launch_root" eq "$capture_gate $capture_root" } {
      dict incr figures gate
    } else {
      dict incr figures gates
    }
    set wire [expr { $wire + [distance [centre $source] [centre $inst]] }]
  }
  for { set k 0 } { $k < $chains } { incr k } {
    set tail [lindex [trace_back [[[ord::get_db_block] findBTerm "scan_out\[$k\]"] getNet]] 1]
    set wire [expr { $wire + [distance [centre $tail] [port_centre "scan_out\[$k\]"]] }]
  }
  return [list {*}$figures wire [expr { round(double($wire) / [[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

# Items {x y ...} in nearest-neighbour order from the point x y
proc nearest_order { items x y } {
  set result {}
  while { [llength $items] > 0 } {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set d [expr { abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y) }]
      if { $d < $best_distance } {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    lappend result $item
    set items [lreplace $items $best $best]
    lassign $item x y
  }
  return $result
}

# Items {x y ...} on an open path from the point start to the point end,
# first in nearest-neighbour order, then with segments reversed wherever
# that shortens the path
proc path_order { items start end } {
  set count [llength $items]
  set points [list $start {*}[nearest_order $items {*}[lrange $start 0 1]] $end]
  if { $count < 3 } { return [lrange $points 1 end-1] }
  set improved 1
  for { set pass 0 } { $improved && $pass < 20 } { incr pass } {
    set improved 0
    for { set i 1 } { $i < $count } { incr i } {
      lassign [lindex $points [expr { $i - 1 }]] ax ay
      lassign [lindex $points $i] bx by
      for { set j [expr { $i + 1 }] } { $j <= $count } { incr j } {
        lassign [lindex $points $j] cx cy
        lassign [lindex $points [expr { $j + 1 }]] dx dy
        if { abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) <
             abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) } {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          lassign [lindex $points $i] bx by
          set improved 1
        }
      }
    }
  }
  return [lrange $points 1 end-1]
}

proc mean_point { items } {
  set x 0
  set y 0
  foreach item $items {
    set x [expr { $x + [lindex $item 0] }]
    set y [expr { $y + [lindex $item 1] }]
  }
  return [list [expr { $x / [llength $items] }] [expr { $y / [llength $items] }]]
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------
# Spare flip-flops (spare_*) have their inputs tied and join no chain.
set flops {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } { continue }
  if { [string match SDFH* [[$inst getMaster] getName]] } { lappend flops $inst }
}
set before [chain_figures $flops $chains]

# Each chain is walked back from its scan_out port. The repeaters on the hops
# between flip-flops are kept aside, since those that drive nothing once the
# chains are cut are removed.
set hop_repeaters {}
for { set k 0 } { $k < $chains } { incr k } {
  lassign [trace_back [[$block findBTerm "scan_out\[$k\]"] getNet]] kind inst out_path
  if { $kind ne "inst" || [llength $out_path] == 0 } {
    utl::error FLW 952 "scan_out\[$k\] is not buffered from a scan flip-flop"
  }
  set out_buffer($k) [lindex $out_path 0]
  set domain($k) [lindex [clock_place $inst] 2]
  while { 1 } {
    lassign [trace_back [[$inst findITerm SI] getNet]] kind source passed
    if { $kind eq "port" } { break }
    if { $kind ne "inst" } { utl::error FLW 953 "Chain $k stops at [$inst getName]" }
    lappend hop_repeaters {*}$passed
    set inst $source
  }
  set in_net($k) [[$inst findITerm SI] getNet]
}

# ------------------------------------------------------------------------------
# Flip-flops by domain, clock gate and leaf
# ------------------------------------------------------------------------------
# Behind a gate the gate is the group. A flip-flop with no gate above it
# forms a group with the others on its leaf.
array unset domain_items
foreach inst $flops {
  lassign [clock_place $inst] leaf gate root
  set group [expr { $gate eq "" ? "leaf $leaf" : "gate $gate" }]
  lappend domain_items($root) [list {*}[centre $inst] $inst $group $leaf]
}

# ------------------------------------------------------------------------------
# New order
# ------------------------------------------------------------------------------
# Groups are taken west to east and cut into strips of equal length, so a
# group is split only where one strip ends.
proc strips { items count } {
  set of_group [dict create]
  foreach item $items { dict lappend of_group [lindex $item 3] $item }
  set groups {}
  dict for { group members } $of_group {
    lappend groups [list {*}[mean_point $members] $group]
  }
  set sequence {}
  foreach entry [lsort -integer -index 0 $groups] {
    lappend sequence {*}[lsort -integer -index 0 [dict get $of_group [lindex $entry 2]]]
  }
  set total [llength $sequence]
  set result {}
  for { set k 0 } { $k < $count } { incr k } {
    lappend result [lrange $sequence [expr { ($k * $total) / $count }] [expr { (($k + 1) * $total) / $count - 1 }]]
  }
  return $result
}

# A chain visits its groups on a path from its scan_in port to its scan_out
# port, the leaves of each group on a path towards the next group, and the
# flip-flops of each leaf on a path towards the next leaf.
proc chain_order { piece in out } {
  set of_group [dict create]
  foreach item $piece { dict lappend of_group [lindex $item 3] $item }
  set groups {}
  dict for { group members } $of_group { lappend groups [list {*}[mean_point $members] $group] }
  set groups [path_order $groups $in $out]

  set chain {}
  set here $in
  foreach group $groups next [lrange [concat $groups [list $out]] 1 end] {
    set of_leaf [dict create]
    foreach item [dict get $of_group [lindex $group 2]] { dict lappend of_leaf [lindex $item 4] $item }
    set leaves {}
    dict for { leaf members } $of_leaf { lappend leaves [list {*}[mean_point $members] $leaf] }
    set leaves [path_order $leaves $here $next]
    foreach leaf $leaves after [lrange [concat $leaves [list $next]] 1 end] {
      foreach item [path_order [dict get $of_leaf [lindex $leaf 2]] $here $after] {
        lappend chain [lindex $item 2]
        set here $item
      }
    }
  }
  return $chain
}

# Chains keep the domain of their ports and take them west to east.
foreach root [lsort [array names domain_items]] {
  set ports {}
  for { set k 0 } { $k < $chains } { incr k } {
    if { $domain($k) ne $root } { continue }
    lassign [port_centre "scan_in\[$k\]"] in_x
    lassign [port_centre "scan_out\[$k\]"] out_x
    lappend ports [list [expr { ($in_x + $out_x) / 2 }] $k]
  }
  if { [llength $ports] == 0 } { utl::error FLW 954 "No scan chain holds the flip-flops on $root" }
  foreach port [lsort -integer -index 0 $ports] piece [strips $domain_items($root) [llength $ports]] {
    set k [lindex $port 1]
    set new_chain($k) [chain_order $piece [port_centre "scan_in\[$k\]"] [port_centre "scan_out\[$k\]"]]
    lappend lengths($root) [llength $new_chain($k)]
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
foreach inst $flops { [$inst findITerm SI] disconnect }
for { set k 0 } { $k < $chains } { incr k } { [$out_buffer($k) findITerm A] disconnect }

# Hop repeaters that drive nothing now
set hop_repeaters [lsort -unique $hop_repeaters]
set removed 0
set changed 1
while { $changed } {
  set changed 0
  set remaining {}
  foreach inst $hop_repeaters {
    set output [[$inst findITerm Y] getNet]
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } { incr loads }
    }
    if { $loads > 0 } {
      lappend remaining $inst
      continue
    }
    odb::dbInst_destroy $inst
    if { [llength [$output getITerms]] == 0 } { odb::dbNet_destroy $output }
    incr removed
    set changed 1
  }
  set hop_repeaters [lsort -unique $remaining]
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc place_near { inst target } {
  $inst setLocation {*}[centre $target]
  $inst setPlacementStatus PLACED
}

for { set k 0 } { $k < $chains } { incr k } {
  set previous $in_net($k)
  set in_buffer [source_inst $previous]
  if { $in_buffer ne "" && [is_repeater $in_buffer] } { place_near $in_buffer [lindex $new_chain($k) 0] }
  foreach inst $new_chain($k) {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  [$out_buffer($k) findITerm A] connect $previous
  place_near $out_buffer($k) [lindex $new_chain($k) end]
}

set after [chain_figures $flops $chains]
foreach root [lsort [array names lengths]] {
  utl::info FLW 955 "Scan chains on $root: [llength $lengths($root)], lengths $lengths($root)"
}
foreach { label figures } [list before $before after $after] {
  utl::info FLW 956 [format "Scan hops %-6s one leaf %5d, one gate %5d, two gates %5d, chain wire %d um" \
    $label {*}[lmap key {leaf gate gates wire} { dict get $figures $key }]]
}
utl::info FLW 957 "Scan repeaters removed with the old order: $removed"
