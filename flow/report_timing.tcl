# ==============================================================================
# report_timing.tcl: slow-corner timing of a placed database
# ==============================================================================
# Reads the database named by TIMING_ODB with the constraints of TIMING_SDC,
# at SS with wires estimated from placement, and writes TIMING_REPORT.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt { LVT SLVT } {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if { ![string match *FAKE* $lib] } { read_liberty $lib }
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_sdc $::env(TIMING_SDC)

set report [open $::env(TIMING_REPORT) w]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts $report [format "setup WNS %.1f ps  TNS %.1f ps" $wns $tns]

# ------------------------------------------------------------------------------
# Violations by unit
# ------------------------------------------------------------------------------
# Endpoints are grouped by the instance that holds them, up to three levels,
# with generate indices folded, so the lag units count as one.
array set count {}
array set worst {}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set pin   [get_full_name [get_property $path endpoint]]
  set parts [lrange [split [file dirname $pin] .] 0 end-1]
  set unit  [join [lrange $parts 0 2] .]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  if { $unit eq "" } { set unit "(top)" }
  if { [string first / $pin] < 0 } { set unit "(output ports)" }
  set slack [get_property $path slack]
  incr count($unit)
  if { ![info exists worst($unit)] || $slack < $worst($unit) } { set worst($unit) $slack }
}
puts $report "\nviolating endpoints by unit"
foreach unit [lsort -command { apply { { a b } { expr { $::worst($a) < $::worst($b) ? -1 : 1 } } } } [array names worst]] {
  puts $report [format "  %-48s %6d  worst %8.1f ps" $unit $count($unit) $worst($unit)]
}
close $report

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields { fanout cap slew input_pins } -digits 1 >> $::env(TIMING_REPORT)
