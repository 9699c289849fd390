# ==============================================================================
# floorplan.tcl: outline, macro placement and halos
# ==============================================================================
# Sourced as FOOTPRINT_TCL, right after the flow's first floorplan.

# The flow sources hooks inside a procedure, so the procedures below share
# nothing but arguments and the database.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow's floorplan step repairs setup on wire-load models after this file
# and sets no dont_use of its own, as every later step does. At 626 ps, with
# 28 endpoints failing there, that repair put in about 15,000 cells that the
# list bars (6,066 INVxp33 among them), so the list holds from here on.
set_dont_use $::env(DONT_USE_CELLS)

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# ------------------------------------------------------------------------------
# Scan twins
# ------------------------------------------------------------------------------
# Every DFFHQNx* becomes the SDFHx* of the same drive and Vt, except the stages
# of the synchronizers (meta_q, sync_q) and of the reset synchronizers, which
# stay out of the chains. scan_swap.tcl uses the same rule.
proc scan_twin { inst } {
  set name [$inst getName]
  if { [regexp {(^|\.)(meta_q|sync_q)(\$|\[|$)} $name] } { return "" }
  if { [regexp {^(u_clk_rst|u_hclk_rst)\.} $name] } { return "" }
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt] } {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core holds the scan netlist's cells and the macros at the starting
# utilization of CORE_UTILIZATION. Rows come in pairs and a row pair is 15
# sites wide per unit of k, so the core and the die (margins of 2 rows and 15
# sites) are both exactly 3:2.
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin $inst]
  if { $twin ne "" } { set master $twin }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set unit_area   [expr { 15 * $site_width * 2 * $row_height }]
set k           [expr { round(sqrt(($cell_area + $macro_area) / $utilization / $unit_area)) }]

# The outline is fixed once chosen. CARILLON_OUTLINE_UNITS holds its k, and
# the fit above only shows how far the netlist has moved since. A trial
# outline leaves it empty and takes the fit.
if { [info exists ::env(CARILLON_OUTLINE_UNITS)] && $::env(CARILLON_OUTLINE_UNITS) ne "" } {
  utl::info FLW 902 "Outline k: $k fits the netlist at $::env(CORE_UTILIZATION)%, $::env(CARILLON_OUTLINE_UNITS) is fixed"
  set k $::env(CARILLON_OUTLINE_UNITS)
} else {
  utl::info FLW 902 "Outline k: $k fits the netlist at $::env(CORE_UTILIZATION)% (trial, no fixed outline)"
}
set rows        [expr { 2 * $k }]
set sites       [expr { 15 * $k }]

initialize_floorplan -site [$site getName] -rows $rows -sites $sites \
  -core_space [list [expr { 2 * $row_height }] [expr { 2 * $row_height }] \
                    [expr { 15 * $site_width }] [expr { 15 * $site_width }]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w  [expr { $core_x1 - $core_x0 }]
set core_h  [expr { $core_y1 - $core_y0 }]
utl::info FLW 901 [format "Core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $core_w $core_h $cell_area $macro_area [expr { 100 * ($cell_area + $macro_area) / ($core_w * $core_h) }]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Every SRAM has its pins on the left edge (M4). R0 faces them west, MY east.
# Macros sit flush with a core edge, abut back to back, or keep 14 um.
set gap      14.0
set channel  18.0
set precoder 38.0

proc macro { pattern } {
  set found [[ord::get_db_block] findInst $pattern]
  if { $found eq "NULL" } { utl::error FLW 902 "No macro instance $pattern" }
  return $found
}
proc width  { inst } { return [um [[$inst getMaster] getWidth]] }
proc height { inst } { return [um [[$inst getMaster] getHeight]] }

# place_macro puts the pins on the M4 tracks, which can move a macro by part
# of a track pitch. A macro that then leaves its box (the core, or less) is
# stepped back by one pitch.
proc put { inst x y orient { top "" } } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  if { $top eq "" } { set top [expr { double([$core yMax]) / $dbu }] }
  for { set step 0 } { $step < 4 } { incr step } {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set moved 0
    if { [$box xMax] > [$core xMax] } { set x [expr { $x - 0.054 }]; set moved 1 }
    if { [$box xMin] < [$core xMin] } { set x [expr { $x + 0.054 }]; set moved 1 }
    if { [$box yMax] > round($top * $dbu) } { set y [expr { $y - 0.048 }]; set moved 1 }
    if { [$box yMin] < [$core yMin] } { set y [expr { $y + 0.048 }]; set moved 1 }
    if { !$moved } { break }
    $inst setPlacementStatus PLACED
  }
  $inst setPlacementStatus FIRM
}

# Layer buffers: two columns back to back beside the input register channel,
# one pair flush north, the other 14 um below it
set column_x [expr { $core_x0 + $channel }]
foreach n { 0 1 2 3 } {
  set inst [macro "g_layer\[$n\].u_layer_buf.u_sram.u_macro"]
  set east [expr { $n % 2 }]
  set x [expr { $column_x + $east * [width $inst] }]
  if { $n < 2 } {
    put $inst $x [expr { $core_y1 - [height $inst] }] [expr { $east ? "MY" : "R0" }]
  } else {
    set above [expr { [[[macro "g_layer\[[expr { $n - 2 }]\].u_layer_buf.u_sram.u_macro"] getBBox] yMin] / double($dbu) }]
    set y [expr { $above - $gap - [height $inst] }]
    put $inst $x $y [expr { $east ? "MY" : "R0" }] [expr { $above - $gap }]
  }
}
set layer_width [expr { 2 * [width $inst] }]

# Matrix table flush north, east of the precoder, facing it
set inst [macro "u_precoder.u_matrix.u_macro"]
set matrix_x [expr { $column_x + $layer_width + $precoder }]
put $inst $matrix_x [expr { $core_y1 - [height $inst] }] R0
set matrix_x1 [expr { [[$inst getBBox] xMax] / double($dbu) }]

# Delay lines: two back-to-back pairs flush north, west of the output channel
set inst [macro "g_chain\[0\].u_delay.u_sram.u_macro"]
set delay_w [width $inst]
set delay_x [expr { $core_x1 - $channel - 4 * $delay_w - $gap }]
if { $delay_x < $matrix_x1 + $gap } { utl::error FLW 903 "Delay lines overlap the matrix table's gap" }
foreach n { 0 1 2 3 } {
  set inst [macro "g_chain\[$n\].u_delay.u_sram.u_macro"]
  set pair [expr { $n / 2 }]
  set east [expr { $n % 2 }]
  set x [expr { $delay_x + $pair * (2 * $delay_w + $gap) + $east * $delay_w }]
  put $inst $x [expr { $core_y1 - [height $inst] }] [expr { $east ? "MY" : "R0" }]
}

# Calibration table flush south, 14 um east of the matrix table and facing
# the centre, at the west end of the correlator
set inst [macro "u_cal_seq.u_cal.u_macro"]
put $inst [expr { $matrix_x1 + $gap }] $core_y0 R0

# Capture memory flush east in the south-east corner, facing the correlator
set inst [macro "u_capture.u_sram.u_macro"]
put $inst [expr { $core_x1 - [width $inst] }] $core_y0 R0

set placed {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  if { [$inst getPlacementStatus] ne "FIRM" } {
    utl::error FLW 904 "Macro [$inst getName] has no place in the floorplan"
  }
  lappend placed $inst
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------
# A strip along each pin edge is kept at 30% density in global placement, so
# the hold buffers of the inputs (up to five each) find room beside the pins
# after the tree. Legalization takes a partial blockage as a full one and
# flags the rows' end caps under it, so release_halos.tcl removes the strips
# once global placement has left them sparse.
set halo 3.0
foreach inst $placed {
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    set x0 [$box xMax]
    set x1 [expr { [$box xMax] + round($halo * $dbu) }]
  } else {
    set x0 [expr { [$box xMin] - round($halo * $dbu) }]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity 30
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
