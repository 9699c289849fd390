# ==============================================================================
# spares.tcl: spare-cell field for metal-only changes
# ==============================================================================
# Sourced at the end of scan_stitch.tcl, so the spare flip-flops stay out of
# the chains. Every name starts with spare_ and its group, d for datapath and
# c for control (spare_d012_nand2_0), and later steps find them by it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Field settings, lengths in um
# ------------------------------------------------------------------------------
# Groups stand on a checkerboard: rows $pitch apart, groups $pitch * 2 apart in
# a row, and every other row shifted by $pitch. Its diamond cells tile the
# plane in Manhattan distance, so no point lies more than $pitch from a group
# at half the groups of a square grid. Near the control units a checkerboard
# of half the pitch is added.
set pitch           12.0
set control_pitch   [expr { $pitch / 2 }]
set control_units   {u_regs u_cal_seq u_reg_bridge u_ahb_slave}
set control_needed  6
set macro_clearance 3.0
set ::spare_width   3.3
set ::spare_height  [expr { 3 * 0.27 }]

# Mixes as master, kind, count. A datapath change is most often an enable or
# a select: NAND2, NOR2, AOI and OAI, and AO22 with an inverter for a mux,
# since the library has no MUX2. XOR2 and XNOR2 serve a sign or parity fix,
# the buffer a long wire, the flip-flop a pipeline bit. A control group holds
# register bits and state (three flip-flops), AO22 for the read-back mux and
# XNOR2 for a compare.
set datapath_mix {
  {INVx2_ASAP7_75t_L   inv   3}
  {BUFx2_ASAP7_75t_L   buf   1}
  {NAND2x1_ASAP7_75t_L nand2 2}
  {NOR2x1_ASAP7_75t_L  nor2  2}
  {AOI21x1_ASAP7_75t_L aoi21 1}
  {OAI21x1_ASAP7_75t_L oai21 1}
  {AOI22x1_ASAP7_75t_L aoi22 1}
  {OAI22x1_ASAP7_75t_L oai22 1}
  {XOR2x2_ASAP7_75t_L  xor2  1}
  {XNOR2x2_ASAP7_75t_L xnor2 1}
  {AO22x1_ASAP7_75t_L  ao22  2}
  {SDFHx1_ASAP7_75t_L  sdfh  1}
}
set control_mix {
  {INVx2_ASAP7_75t_L   inv   2}
  {BUFx2_ASAP7_75t_L   buf   1}
  {NAND2x1_ASAP7_75t_L nand2 2}
  {NOR2x1_ASAP7_75t_L  nor2  2}
  {AOI21x1_ASAP7_75t_L aoi21 1}
  {OAI21x1_ASAP7_75t_L oai21 1}
  {AOI22x1_ASAP7_75t_L aoi22 1}
  {OAI22x1_ASAP7_75t_L oai22 1}
  {XNOR2x2_ASAP7_75t_L xnor2 1}
  {AO22x1_ASAP7_75t_L  ao22  2}
  {SDFHx1_ASAP7_75t_L  sdfh  3}
}
set tie_master TIELOx1_ASAP7_75t_L

foreach mix [list $datapath_mix $control_mix] {
  foreach entry $mix {
    set master [lindex $entry 0]
    if { [[ord::get_db] findMaster $master] eq "NULL" } { utl::error FLW 970 "No master $master for the spares" }
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $master] } { utl::error FLW 971 "Spare master $master is barred by $pattern" }
    }
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# SRAMs with a clearance, and the pin-edge halos, which are still placement
# blockages at this point
set core [$block getCoreArea]
set ::spare_core [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
                   [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
set ::spare_keep_outs {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  lappend ::spare_keep_outs [list [expr { [$box xMin] / double($dbu) - $macro_clearance }] \
                          [expr { [$box yMin] / double($dbu) - $macro_clearance }] \
                          [expr { [$box xMax] / double($dbu) + $macro_clearance }] \
                          [expr { [$box yMax] / double($dbu) + $macro_clearance }]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_keep_outs [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
                          [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# A group's footprint around x y lies in the core and clear of every keep-out
proc group_fits { x y } {
  set x0 [expr { $x - $::spare_width / 2 }]
  set x1 [expr { $x + $::spare_width / 2 }]
  set y0 [expr { $y - $::spare_height / 2 }]
  set y1 [expr { $y + $::spare_height / 2 }]
  lassign $::spare_core cx0 cy0 cx1 cy1
  if { $x0 < $cx0 + 1.0 || $y0 < $cy0 + 1.0 || $x1 > $cx1 - 1.0 || $y1 > $cy1 - 1.0 } { return 0 }
  foreach box $::spare_keep_outs {
    lassign $box bx0 by0 bx1 by1
    if { $x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1 } { return 0 }
  }
  return 1
}

# The nearest place, in rings of Manhattan distance up to half the reach,
# where a group fits, or ""
proc group_place { x y reach } {
  if { [group_fits $x $y] } { return [list $x $y] }
  set steps 6
  set step [expr { $reach / 2.0 / $steps }]
  for { set ring 1 } { $ring <= $steps } { incr ring } {
    for { set i -$ring } { $i <= $ring } { incr i } {
      set j [expr { $ring - abs($i) }]
      foreach dy [lsort -unique [list $j [expr { -$j }]]] {
        set px [expr { $x + $i * $step }]
        set py [expr { $y + $dy * $step }]
        if { [group_fits $px $py] } { return [list $px $py] }
      }
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Control units on the global placement
# ------------------------------------------------------------------------------
set ::control_points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set prefix [lindex [split $name .] 0]
  if { $prefix ni $control_units } { continue }
  set box [$inst getBBox]
  lappend ::control_points [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
                               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}
if { [llength $::control_points] == 0 } { utl::error FLW 972 "No cell of $control_units found" }

proc control_count { x y reach } {
  set count 0
  foreach point $::control_points {
    if { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach } { incr count }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------
# Both checkerboards share their origin at the core's south-west corner, so
# every site of the coarse one is also a site of the fine one.
lassign $::spare_core cx0 cy0 cx1 cy1
set sites {}
set rows    [expr { int(($cy1 - $cy0) / $control_pitch) }]
set columns [expr { int(($cx1 - $cx0) / $control_pitch) }]
for { set j 0 } { $j <= $rows } { incr j } {
  for { set i 0 } { $i <= $columns } { incr i } {
    if { ($i + $j) % 2 } { continue }
    set x [expr { $cx0 + $control_pitch / 2 + $i * $control_pitch }]
    set y [expr { $cy0 + $control_pitch / 2 + $j * $control_pitch }]
    if { $i % 2 == 0 && $j % 2 == 0 && ($i / 2 + $j / 2) % 2 == 0 } {
      set place [group_place $x $y $pitch]
      if { $place ne "" } { lappend sites [list datapath {*}$place] }
    } elseif { [control_count $x $y $control_pitch] >= $control_needed } {
      set place [group_place $x $y $control_pitch]
      if { $place ne "" } { lappend sites [list control {*}$place] }
    }
  }
}

# ------------------------------------------------------------------------------
# Gaps beside the SRAMs
# ------------------------------------------------------------------------------
# Sites that fall on an SRAM move at most half a pitch, so the channels
# between macros and the rows along their edges can lie beyond the pitch.
# Points on a 2 um grid of the core outside the macros are covered in turn:
# while one lies more than $fill_reach from every datapath group, which holds
# every kind, the farthest gets a datapath group of its own.
# At 88% the edge columns' input buffers stood 15.1 um from a group's
# single-kind cells with the 13.5 um of releases 1.3 to 2.0, so the fill goes
# to half a micron over the pitch.
set fill_reach [expr { $pitch + 0.5 }]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  lappend macros [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
                       [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
# The grid takes in the core's edges too, where cells of the edge rows and
# columns stand up to 1 um beyond its inner points: at 626 ps a pocket at the
# north edge beside the matrix table lay 16.3 um from the nearest buffer.
proc edge_grid { low high } {
  set values [list [expr { $low + 0.1 }]]
  for { set v [expr { $low + 1.0 }] } { $v < $high } { set v [expr { $v + 2.0 }] } { lappend values $v }
  lappend values [expr { $high - 0.1 }]
  return $values
}
set samples {}
foreach y [edge_grid $cy0 $cy1] {
  foreach x [edge_grid $cx0 $cx1] {
    set inside 0
    foreach box $macros {
      lassign $box bx0 by0 bx1 by1
      if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } { set inside 1 }
    }
    if { !$inside } { lappend samples [list $x $y] }
  }
}
set nearest {}
foreach sample $samples {
  lassign $sample x y
  set best 1e9
  foreach site $sites {
    if { [lindex $site 0] ne "datapath" } { continue }
    set d [expr { abs([lindex $site 1] - $x) + abs([lindex $site 2] - $y) }]
    if { $d < $best } { set best $d }
  }
  lappend nearest $best
}
set filled 0
while { 1 } {
  set worst -1
  set worst_distance $fill_reach
  set index 0
  foreach d $nearest {
    if { $d > $worst_distance } {
      set worst $index
      set worst_distance $d
    }
    incr index
  }
  if { $worst < 0 } { break }
  lassign [lindex $samples $worst] x y
  set place [group_place $x $y [expr { 2 * $fill_reach }]]
  if { $place eq "" } { utl::error FLW 974 "No room for a spare group near ($x, $y)" }
  lassign $place px py
  lappend sites [list datapath $px $py]
  incr filled
  set updated {}
  foreach sample $samples d $nearest {
    set e [expr { abs([lindex $sample 0] - $px) + abs([lindex $sample 1] - $py) }]
    lappend updated [expr { min($d, $e) }]
  }
  set nearest $updated

  # A point that no group can come near enough to is reported, not chased
  if { [lindex $nearest $worst] > $fill_reach } {
    utl::warn FLW 975 [format "Spare group at (%.1f, %.1f) leaves (%.1f, %.1f) at %.1f um" \
      $px $py $x $y [lindex $nearest $worst]]
    lset nearest $worst 0.0
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Each group has one tie-low cell whose net holds every input of the group,
# the clock pins of its flip-flops included: a spare flip-flop then draws no
# clock power and loads no leaf, and the tree builder never sees it. A change
# moves its CLK pin onto the nearest leaf net of the tree. Outputs stay open.
proc input_pins { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } { continue }
    if { [$mterm getIoType] eq "INPUT" } { lappend pins $iterm }
  }
  return $pins
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set combinational {}
set tie_nets {}
set flops {}
set index 0
array set group_count {datapath 0 control 0}
foreach site $sites {
  lassign $site kind x y
  set group [format "%s%03d" [string index $kind 0] $index]
  incr index
  incr group_count($kind)

  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] "spare_${group}_tielo"]
  set net [odb::dbNet_create $block "spare_${group}_tie"]
  [$tie findITerm L] connect $net
  set members [list $tie]
  lappend combinational "spare_${group}_tielo"
  lappend tie_nets "spare_${group}_tie"

  foreach entry [set ${kind}_mix] {
    lassign $entry master_name label count
    set master [[ord::get_db] findMaster $master_name]
    for { set n 0 } { $n < $count } { incr n } {
      set name "spare_${group}_${label}_$n"
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [input_pins $inst] { $iterm connect $net }
      lappend members $inst
      if { $label eq "sdfh" } { lappend flops $name } else { lappend combinational $name }
    }
  }

  # Three rows of the group's footprint, filled west to east
  set left  [expr { round(($x - $::spare_width / 2) * $dbu) }]
  set limit [expr { round(($x + $::spare_width / 2) * $dbu) }]
  set row_y [expr { round(($y - $::spare_height / 2) * $dbu) }]
  set here $left
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if { $here + $width > $limit && $here > $left } {
      set here $left
      incr row_y $row_height
    }
    $inst setLocation [expr { $here - $here % $site_width }] [expr { $row_y - $row_y % $row_height }]
    $inst setPlacementStatus PLACED
    incr here $width
  }
}

global_connect

# ------------------------------------------------------------------------------
# Keep
# ------------------------------------------------------------------------------
# The flip-flops are left free, because a dont_touch flip-flop stops the tree
# builder. Their inputs are on the dont_touch tie nets, so no repair reaches
# them, and check-spares holds them to the list after routing.
set_dont_touch [get_cells $combinational]
set_dont_touch [get_nets $tie_nets]

set area 0.0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } { continue }
  set master [$inst getMaster]
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
}
utl::info FLW 973 [format "Spare groups: %d datapath (%d of them in gaps), %d control, %d cells, %d flip-flops, %.1f um2" \
  $group_count(datapath) $filled $group_count(control) [expr { [llength $combinational] + [llength $flops] }] \
  [llength $flops] $area]
