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
# Slot in the chip
# ------------------------------------------------------------------------------
# The regions above only order the ports within their edge. The chip keeps its
# wiring to the block from release to release, so every port then takes the
# exact shape that pin_slot.tcl gives, read off release 1.2's abstract, and
# stays fixed, since the flow places the pins again after global placement.
source [file join [file dirname [info script]] pin_slot.tcl]
