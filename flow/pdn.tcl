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
