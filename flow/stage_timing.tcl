# ==============================================================================
# stage_timing.tcl: SS and FF timing of a database behind the tree
# ==============================================================================
# Reads TIMING_ODB with the constraints of TIMING_SDC and the parasitics of
# TIMING_PARASITICS (placement, global_routing or a SPEF file), and writes
# TIMING_REPORT.

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The SRAMs have only a typical view, which serves both corners.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach { corner kit } { slow SS fast FF } {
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

read_db $::env(TIMING_ODB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set parasitics $::env(TIMING_PARASITICS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if { $parasitics eq "placement" || $parasitics eq "global_routing" } {
  estimate_parasitics -$parasitics
} else {
  read_spef -corner slow $parasitics
  read_spef -corner fast $parasitics
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets name the register nearest the mean clock arrival as it
# stands when the constraints are read, so the wires must be in by then.
# Read ahead of them, the reference register came from a tree without wires,
# and the port paths of release 1.1 read up to 3 ps off sign-off's slack.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# ------------------------------------------------------------------------------
# Summary by corner
# ------------------------------------------------------------------------------
set report [open $::env(TIMING_REPORT) w]
puts $report [format "%-6s  %10s  %12s  %8s  %10s  %12s  %8s" \
  corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach corner { slow fast } {
  set row [list $corner]
  foreach delay { max min } {
    set paths [find_timing_paths -path_delay $delay -corner $corner \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr { min($worst, $slack) }]
      set total [expr { $total + $slack }]
    }
    if { [llength $paths] == 0 } {
      set worst 1e9
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set worst [expr { min($worst, [get_property $path slack]) }]
      }
    }
    lappend row [format %.1f $worst] [format %.1f $total] [llength $paths]
  }
  puts $report [format "%-6s  %10s  %12s  %8s  %10s  %12s  %8s" {*}$row]
}
puts $report ""

# ------------------------------------------------------------------------------
# Port budget references and parasitics
# ------------------------------------------------------------------------------
foreach clock { clk hclk } {
  set pin [lindex [at_mean_arrival $clock] end]
  puts $report [format "%-5s reference %s" $clock [get_full_name $pin]]
}
puts $report "parasitics $parasitics"
puts $report ""
close $report

# ------------------------------------------------------------------------------
# Clocks and worst paths
# ------------------------------------------------------------------------------
foreach corner { slow fast } {
  report_clock_latency -corner $corner >> $::env(TIMING_REPORT)
}
report_clock_skew >> $::env(TIMING_REPORT)
foreach corner { slow fast } {
  foreach delay { max min } {
    report_checks -path_delay $delay -corner $corner -group_path_count 5 -endpoint_path_count 1 \
      -format end >> $::env(TIMING_REPORT)
  }
}
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields { fanout cap slew } -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 \
  -fields { fanout cap slew } -digits 1 >> $::env(TIMING_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TIMING_REPORT)
