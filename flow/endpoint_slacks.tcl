# ==============================================================================
# endpoint_slacks.tcl: worst slack of every endpoint at SS and FF
# ==============================================================================
# Reads TIMING_ODB, TIMING_SPEF and TIMING_SDC as stage_timing.tcl does, and
# writes one line a corner, check and endpoint to TIMING_OUT, and the worst
# path through each net named in TIMING_NETS (a file; may be empty).

set_thread_count $::env(NUM_CORES)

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
read_spef -corner slow $::env(TIMING_SPEF)
read_spef -corner fast $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# ------------------------------------------------------------------------------
# Every endpoint
# ------------------------------------------------------------------------------
set out [open $::env(TIMING_OUT) w]
foreach corner { slow fast } {
  foreach delay { max min } {
    set paths [find_timing_paths -path_delay $delay -corner $corner \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
    foreach path $paths {
      set pin [get_property $path endpoint]
      puts $out "end $corner $delay [get_full_name $pin] [format %.2f [get_property $path slack]]"
    }
  }
}

# ------------------------------------------------------------------------------
# Paths through the change
# ------------------------------------------------------------------------------
if { [info exists ::env(TIMING_NETS)] && $::env(TIMING_NETS) ne "" } {
  set nets [open $::env(TIMING_NETS)]
  foreach name [split [string trim [read $nets]] \n] {
    foreach corner { slow fast } {
      foreach delay { max min } {
        foreach path [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner \
                        -group_path_count 1 -endpoint_path_count 1] {
          set start [get_full_name [get_property $path startpoint]]
          set end [get_full_name [get_property $path endpoint]]
          puts $out "through $name $corner $delay $start $end [format %.2f [get_property $path slack]]"
        }
      }
    }
  }
  close $nets
}
close $out
