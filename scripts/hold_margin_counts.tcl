# ==============================================================================
# hold_margin_counts.tcl: hold endpoints below each margin
# ==============================================================================
# Reads HOLD_COUNT_ODB, a database saved ahead of hold repair, with placement
# parasitics as the repair sees them, and writes HOLD_COUNT_REPORT.

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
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

read_db $::env(HOLD_COUNT_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The port delays name the register nearest the mean clock arrival as it
# stands when the constraints are read, so the wires are estimated first.
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Counts by mode and corner
# ------------------------------------------------------------------------------
# The modes are read in the order of the flow's repair, shift on top of func.
set margins {0 1 2 3 4 5 6 7 8 9 10 11 12}
set report [open $::env(HOLD_COUNT_REPORT) w]
puts $report [format "%-5s  %-6s  %-10s  %s" mode corner endpoints \
  [join [lmap m $margins { format %5s "<$m" }] "  "]]
foreach { mode sdc } [list func $::env(HOLD_COUNT_SDC) shift $::env(HOLD_COUNT_SHIFT_SDC)] {
  source $sdc
  estimate_parasitics -placement
  set worst {}
  foreach corner { fast slow } {
    set counts [dict create]
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max [lindex $margins end]] {
      set pin   [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set kind  [expr { [string match */SI $pin] ? "scan" : "other" }]
      foreach m $margins {
        if { $slack < $m } { dict incr counts "$kind $m" }
      }
      if { ![dict exists $worst $pin] || $slack < [dict get $worst $pin] } { dict set worst $pin $slack }
    }
    foreach kind { scan other } {
      set row [lmap m $margins { expr { [dict exists $counts "$kind $m"] ? [dict get $counts "$kind $m"] : 0 } }]
      puts $report [format "%-5s  %-6s  %-10s  %s" $mode [dict get {fast FF slow SS} $corner] \
        [expr { $kind eq "scan" ? "SI pins" : "others" }] [join [lmap n $row { format %5d $n }] "  "]]
    }
  }

  # Either corner, as repair reads them
  foreach kind { scan other } {
    set row {}
    foreach m $margins {
      set n 0
      dict for { pin slack } $worst {
        if { $slack < $m && [string match */SI $pin] == ($kind eq "scan") } { incr n }
      }
      lappend row $n
    }
    puts $report [format "%-5s  %-6s  %-10s  %s" $mode both [expr { $kind eq "scan" ? "SI pins" : "others" }] \
      [join [lmap n $row { format %5d $n }] "  "]]
  }
}
close $report
