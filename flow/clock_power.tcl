# ==============================================================================
# clock_power.tcl: power by group of a database at TT
# ==============================================================================
# Reads POWER_ODB with the constraints of POWER_SDC at TT, with wires
# estimated from placement and every input toggling at a tenth of the clock.
# The clock network's figure depends on the clock alone, so it compares
# trials of one netlist.

set_thread_count $::env(NUM_CORES)

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt { LVT SLVT } {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
    if { ![string match *FAKE* $lib] } { read_liberty $lib }
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(POWER_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set_power_activity -input -activity 0.1

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
report_power -digits 4
