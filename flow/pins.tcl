# ==============================================================================
# pins.tcl: port placement by edge and unit
# ==============================================================================
# Sourced by floorplan.tcl once the macros are placed. Regions are in microns
# along each edge of the die.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

proc ports { args } {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } { lappend names [$bterm getName] }
    }
  }
  return $names
}
proc macro_box { name } {
  set inst [[ord::get_db_block] findInst $name]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set box  [$inst getBBox]
  return [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
               [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
proc span { edge from to } { return [format "%s:%.2f-%.2f" $edge $from $to] }

# ------------------------------------------------------------------------------
# West: layer links, one quarter of the edge a layer from the north
# ------------------------------------------------------------------------------
set quarter [expr { ($core_y1 - $core_y0) / 4.0 }]
foreach n { 0 1 2 3 } {
  set top [expr { $core_y1 - $n * $quarter }]
  set names {}
  for { set bit [expr { 32 * $n }] } { $bit < 32 * $n + 32 } { incr bit } {
    lappend names "layer_data\[$bit\]"
  }
  lappend names "layer_valid\[$n\]" "layer_ready\[$n\]"
  set_io_pin_constraint -pin_names $names -region [span left [expr { $top - $quarter + 1 }] [expr { $top - 1 }]]
}

# ------------------------------------------------------------------------------
# East: converter outputs above the capture memory, loopback just above it
# ------------------------------------------------------------------------------
lassign [macro_box u_capture.u_sram.u_macro] capture_x0 capture_y0 capture_x1 capture_y1
set_io_pin_constraint -pin_names [ports fb_*] \
  -region [span right [expr { $capture_y1 + 1 }] [expr { $capture_y1 + 13 }]]
set_io_pin_constraint -pin_names [ports dac_*] \
  -region [span right [expr { $capture_y1 + 15 }] [expr { $core_y1 - 1 }]]

# ------------------------------------------------------------------------------
# North: transmit hold a third from the west corner, AHB beside the precoder
# ------------------------------------------------------------------------------
# The north edge is free of macros only over the channels, the precoder and
# the gap east of the matrix table. The AHB pins take the precoder's stretch.
lassign [macro_box "g_layer\[1\].u_layer_buf.u_sram.u_macro"] layer_x0 layer_y0 layer_x1 layer_y1
lassign [macro_box u_precoder.u_matrix.u_macro] matrix_x0 matrix_y0 matrix_x1 matrix_y1
set hold_x [expr { $core_x0 + ($core_x1 - $core_x0) / 3.0 }]
set_io_pin_constraint -pin_names tx_hold -region [span top [expr { $hold_x - 0.5 }] [expr { $hold_x + 0.5 }]]
set_io_pin_constraint -pin_names [ports ahb_* hclk hresetn] \
  -region [span top [expr { $layer_x1 + 2 }] [expr { $matrix_x0 - 2 }]]

# ------------------------------------------------------------------------------
# South: clk at the centre, scan ports on both sides of the calibration table
# ------------------------------------------------------------------------------
lassign [macro_box u_cal_seq.u_cal.u_macro] cal_x0 cal_y0 cal_x1 cal_y1
set centre [expr { ($core_x0 + $core_x1) / 2.0 }]
set_io_pin_constraint -pin_names clk -region [span bottom [expr { $centre - 0.5 }] [expr { $centre + 0.5 }]]
set_io_pin_constraint -pin_names {rst_n scan_en} \
  -region [span bottom [expr { $centre - 6 }] [expr { $centre + 6 }]]

set west {}
set east {}
for { set k 0 } { $k < 16 } { incr k } {
  if { $k < 8 } { set side west } else { set side east }
  lappend $side "scan_in\[$k\]" "scan_out\[$k\]"
}
set_io_pin_constraint -pin_names $west -region [span bottom [expr { $core_x0 + 2 }] [expr { $cal_x0 - 2 }]]
set_io_pin_constraint -pin_names $east -region [span bottom [expr { $cal_x1 + 2 }] [expr { $capture_x0 - 2 }]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Ports of release 2.0, mapped onto this outline
# ------------------------------------------------------------------------------
# The regions above only order the ports within their edge. The chip keeps
# every port on the edge and in the order of release 2.0's abstract, whose
# ports pin_slot.tcl lists with the macro boxes of that layout. Along each
# edge, a port's place is mapped piecewise linearly between anchors: the
# edge's two ends, both ends of every macro that lies flush with that edge in
# both layouts, the south edge's centre, where clk stays, and a third of the
# north edge, where tx_hold stays. Each port
# then snaps to its layer's track and keeps at least the smallest gap that the
# reference gives on its edge, and stays fixed, since the flow places the pins
# again after global placement.
source [file join [file dirname [info script]] pin_slot.tcl]

set die      [$block getDieArea]
set die_w    [expr { double([$die xMax]) / $dbu }]
set die_h    [expr { double([$die yMax]) / $dbu }]
lassign $slot_die slot_w slot_h
set slot_core [list [expr { $core_x0 }] [expr { $core_y0 }] \
                    [expr { $slot_w - ($die_w - $core_x1) }] [expr { $slot_h - ($die_h - $core_y1) }]]

# Anchors of one edge: pairs of {reference place, place here}, in order
# (the flow sources this file inside a procedure, so the outline comes in
# as a dictionary)
proc edge_anchors { edge outline } {
  dict with outline {}
  set flush 1.0
  lassign $slot_core rx0 ry0 rx1 ry1
  if { $edge in {north south} } {
    set anchors [list [list 0.0 0.0] [list $slot_w $die_w]]
  } else {
    set anchors [list [list 0.0 0.0] [list $slot_h $die_h]]
  }
  # clk at the centre of the south edge, tx_hold a third along the north one
  if { $edge eq "south" } { lappend anchors [list [expr { $slot_w / 2 }] [expr { $die_w / 2 }]] }
  if { $edge eq "north" } { lappend anchors [list [expr { $slot_w / 3 }] [expr { $die_w / 3 }]] }
  foreach entry $slot_macros {
    lassign $entry name ox0 oy0 ox1 oy1
    lassign [macro_box $name] nx0 ny0 nx1 ny1
    switch $edge {
      north { set was [expr { abs($oy1 - $ry1) < $flush }]; set is [expr { abs($ny1 - $core_y1) < $flush }] }
      south { set was [expr { abs($oy0 - $ry0) < $flush }]; set is [expr { abs($ny0 - $core_y0) < $flush }] }
      east  { set was [expr { abs($ox1 - $rx1) < $flush }]; set is [expr { abs($nx1 - $core_x1) < $flush }] }
      west  { set was [expr { abs($ox0 - $rx0) < $flush }]; set is [expr { abs($nx0 - $core_x0) < $flush }] }
    }
    if { $was != $is } {
      utl::error FLW 911 "Macro $name lies flush with the $edge edge in only one of the two layouts"
    }
    if { !$was } { continue }
    if { $edge in {north south} } {
      lappend anchors [list $ox0 $nx0] [list $ox1 $nx1]
    } else {
      lappend anchors [list $oy0 $ny0] [list $oy1 $ny1]
    }
  }
  set anchors [lsort -real -index 0 -unique $anchors]
  for { set i 1 } { $i < [llength $anchors] } { incr i } {
    if { [lindex $anchors $i 1] <= [lindex $anchors [expr { $i - 1 }] 1] } {
      utl::error FLW 912 "Anchors of the $edge edge change their order: $anchors"
    }
  }
  return $anchors
}

proc map_along { anchors place } {
  for { set i 1 } { $i < [llength $anchors] } { incr i } {
    lassign [lindex $anchors [expr { $i - 1 }]] a0 b0
    lassign [lindex $anchors $i] a1 b1
    if { $place <= $a1 } {
      return [expr { $b0 + ($place - $a0) * ($b1 - $b0) / ($a1 - $a0) }]
    }
  }
  utl::error FLW 913 "Place $place lies beyond the edge's anchors"
}

# Each reference port's edge, and its place along the edge
set by_edge [dict create north {} south {} east {} west {}]
foreach entry $slot_pins {
  lassign $entry name layer x y w h
  if { [$block findBTerm $name] eq "NULL" } { utl::error FLW 914 "Reference port $name is not a port of the netlist" }
  if { $y > $slot_h - 0.5 } { set edge north; set along $x
  } elseif { $y < 0.5 } { set edge south; set along $x
  } elseif { $x > $slot_w - 0.5 } { set edge east; set along $y
  } elseif { $x < 0.5 } { set edge west; set along $y
  } else { utl::error FLW 915 "Reference port $name lies on no edge" }
  dict lappend by_edge $edge [list $along $name $layer $x $y $w $h]
}
set placed_ports 0
foreach edge {north south east west} {
  set ports   [lsort -real -index 0 [dict get $by_edge $edge]]
  set anchors [edge_anchors $edge [dict create slot_macros $slot_macros slot_core $slot_core \
    slot_w $slot_w slot_h $slot_h core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 $core_y1 \
    die_w $die_w die_h $die_h]]
  # Track pitch of the edge's layer, and the smallest gap between neighbours
  set layer [lindex $ports 0 2]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if { $edge in {north south} } {
    set pitch  [expr { double([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / $dbu }]
    set origin [expr { double([lindex [$grid getGridX] 0]) / $dbu }]
  } else {
    set pitch  [expr { double([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / $dbu }]
    set origin [expr { double([lindex [$grid getGridY] 0]) / $dbu }]
  }
  set gap 1e9
  for { set i 1 } { $i < [llength $ports] } { incr i } {
    set gap [expr { min($gap, [lindex $ports $i 0] - [lindex $ports [expr { $i - 1 }] 0]) }]
  }
  set gap [expr { max($pitch, round($gap / $pitch) * $pitch) }]
  set last -1e9
  set length [expr { $edge in {north south} ? $die_w : $die_h }]
  foreach port $ports {
    lassign $port along name layer x y w h
    if { $layer ne [lindex $ports 0 2] } { utl::error FLW 916 "Port $name is on $layer, not on its edge's layer" }
    if { $name eq "clk" } {
      set place [expr { $die_w / 2 }]
    } else {
      set place [map_along $anchors $along]
    }
    set place [expr { $origin + round(($place - $origin) / $pitch) * $pitch }]
    if { $place < $last + $gap - 1e-6 } { set place [expr { $last + $gap }] }
    if { $place > $length - 1.0 } { utl::error FLW 917 "Port $name runs off the $edge edge at $place um" }
    set last $place
    switch $edge {
      north { set location [list $place [expr { $die_h - ($slot_h - $y) }]] }
      south { set location [list $place $y] }
      east  { set location [list [expr { $die_w - ($slot_w - $x) }] $place] }
      west  { set location [list $x $place] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $w $h]
    incr placed_ports
  }
  utl::info FLW 918 [format "%s edge: %d ports, anchors %s, track %.3f um, gap %.3f um" \
    $edge [llength $ports] [join [lmap a $anchors { format "%.2f>%.2f" {*}$a }] " "] $pitch $gap]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } { incr signal_ports }
}
if { $placed_ports != $signal_ports } {
  utl::error FLW 919 "$placed_ports ports placed, the netlist has $signal_ports signal ports"
}
