# ==============================================================================
# pdn.tcl: power grid from M1 rails to M7 supply pins
# ==============================================================================
# M8 and M9 belong to the chip's grid, so nothing is drawn above M7.

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M5 straps run over the SRAMs and cross their M4 supply stripes. The M7 straps
# are the block's supply pins, where the chip's M8 straps land. Each strap
# pattern is centred in the core, so that the first and last pair of each
# layer lie as far from their core edge on both sides, whatever the outline:
# the offset is half of what the pitch leaves over.
define_pdn_grid -name core -voltage_domains CORE -pins M7

set core_box [[ord::get_db_block] getCoreArea]
set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
set pdn_core_w [expr { double([$core_box dx]) / $dbu }]
set pdn_core_h [expr { double([$core_box dy]) / $dbu }]

# $length: core length across the straps; width and spacing of one pair
proc centred_offset { length width spacing pitch } {
  set pair  [expr { 2 * $width + $spacing }]
  set pairs [expr { int(floor(($length - $pair) / $pitch)) + 1 }]
  set left  [expr { $length - ($pairs - 1) * $pitch - $pair }]
  # The offset places the centre line of a pair's first strap.
  return [format %.3f [expr { ($left + $width) / 2.0 }]]
}
set m5_offset [centred_offset $pdn_core_w 0.12  0.072 5.4]

# M5 straps also serve the SRAM grid, which drops its M4 to M5 vias where a
# strap straddles an SRAM's side (PDN-0110 on 55 vias at 88%, at the
# calibration table's east side). From the centred offset, the pattern steps
# one M5 track at a time, either way, until every strap stands 0.3 um clear,
# and a pattern that would start outside the core starts a pitch later.
set sram_sides {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  lappend sram_sides [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }]
}
proc m5_clear { offset core_x0 core_w sides } {
  for { set x [expr { $core_x0 + $offset }] } { $x < $core_x0 + $core_w } { set x [expr { $x + 5.4 }] } {
    foreach centre [list $x [expr { $x + 0.192 }]] {
      foreach side $sides {
        if { abs($centre - $side) < 0.36 } { return 0 }
      }
    }
  }
  return 1
}
set pdn_core_x0 [expr { double([$core_box xMin]) / $dbu }]
set centred $m5_offset
for { set step 0 } { $step <= 112 } { incr step } {
  set shift [expr { ($step % 2 ? -1 : 1) * (($step + 1) / 2) * 0.048 }]
  set m5_offset [expr { $centred + $shift }]
  if { $m5_offset < 0.06 } { set m5_offset [expr { $m5_offset + 5.4 }] }
  set m5_offset [format %.3f $m5_offset]
  if { [m5_clear $m5_offset $pdn_core_x0 $pdn_core_w $sram_sides] } { break }
  if { $step == 112 } { utl::error FLW 931 "No M5 strap offset within half a pitch stands clear of the SRAM sides" }
}
set m6_offset [centred_offset $pdn_core_h 0.288 0.096 5.4]
set m7_offset [centred_offset $pdn_core_w 0.544 0.544 10.8]
utl::info FLW 930 "Strap offsets in the core: M5 $m5_offset, M6 $m6_offset, M7 $m7_offset um"

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart, under the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The halo matches the rows' halo around the macros, so every row keeps its
# rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
