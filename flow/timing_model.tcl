# ==============================================================================
# timing_model.tcl: Liberty model of the block at one corner
# ==============================================================================
# Run once for each corner (MODEL_CORNER SS or FF), with only that corner's
# libraries loaded, so no arc takes another corner's delays.

set_thread_count $::env(NUM_CORES)
set corner $::env(MODEL_CORNER)

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt { LVT SLVT } {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if { ![string match *FAKE* $lib] } { read_liberty $lib }
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_MODEL_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The chip applies its own derate over the block's arcs, so the models carry
# none. Left in, it went into the setup and hold arcs of the inputs alone.
unset_timing_derate

# The model holds the tree's own latency, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name carillon_[string tolower $corner] $::env(VIEW_DIR)/carillon_[string tolower $corner].lib
