# ==============================================================================
# slvt_stage.tcl: SLVT swaps on a saved database
# ==============================================================================
# Reads SLVT_ODB with the constraints of SLVT_SDC and the parasitics of
# SLVT_PARASITICS (placement, global_route or a SPEF file), swaps LVT cells to
# their SLVT twins where setup needs them, and writes SLVT_RESULT and
# SLVT_REPORT. SLVT_SETUP_TARGET (ps, default 0), SLVT_MAX_SHARE (default
# 0.25) and SLVT_HOLD_GUARD (ps, default 0) are optional.

if { [info exists ::env(NUM_CORES)] } { set_thread_count $::env(NUM_CORES) }

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The typical corner is loaded for the leakage figures at TT. The SRAMs have
# only a typical view, which serves every corner.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast typical
foreach { corner kit } { slow SS fast FF typical TT } {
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

read_db $::env(SLVT_ODB)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(SLVT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set parasitics $::env(SLVT_PARASITICS)
if { $parasitics eq "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics eq "global_route" } {
  source [file join [file dirname [info script]] global_route.tcl]
  global_route
  estimate_parasitics -global_routing
} elseif { [file isfile $parasitics] } {
  foreach corner { slow fast typical } {
    read_spef -corner $corner $parasitics
  }
} else {
  utl::error FLW 986 "SLVT stage: parasitics '$parasitics' are neither placement, global_route nor a SPEF file"
}

# The port budgets count from the registers' mean clock arrival as it stands
# when the constraints are read, so they are read again with the wires in.
source $::env(SLVT_SDC)

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] slvt_swap.tcl]

set setup_target 0
if { [info exists ::env(SLVT_SETUP_TARGET)] } { set setup_target $::env(SLVT_SETUP_TARGET) }
set max_share 0.25
if { [info exists ::env(SLVT_MAX_SHARE)] } { set max_share $::env(SLVT_MAX_SHARE) }
if { [info exists ::env(SLVT_HOLD_GUARD)] } { set ::carillon_slvt_hold_guard $::env(SLVT_HOLD_GUARD) }

carillon_slvt_swap $setup_target $max_share $::env(SLVT_REPORT)

write_db $::env(SLVT_RESULT)
