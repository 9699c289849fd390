# ==============================================================================
# extract.tcl: final parasitics from the routed DEF
# ==============================================================================

set platform $::env(PLATFORM_DIR)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL SRAM } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------
# The technology LEF gives the cut layers no resistance, so the extractor would
# take every via as a short. Each cut layer takes the platform's figure from
# setRC.tcl, where it is given in kilohms for the estimates.
set rc_file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms] } {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr { $kohms * 1000.0 }]
    incr cuts
  }
}
close $rc_file
if { $cuts == 0 } {
  error "no via resistance found in $platform/setRC.tcl"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
