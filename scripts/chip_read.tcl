# ==============================================================================
# chip_read.tcl: hand-off views timed inside a chip top
# ==============================================================================
# openroad -exit scripts/chip_read.tcl, with CHIP_CORNER (SS or FF) and
# CHIP_REPORT set. CHIP_VIEWS, CHIP_TOP and CHIP_BLOCK_LIB are optional.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
  return $default
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "ERROR: missing file $path"
    exit 2
  }
  return $path
}

set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set corner       [setting CHIP_CORNER]
set view_dir     [setting CHIP_VIEWS views]
set top_netlist  [need_file [setting CHIP_TOP tests/cases/chip_top.v]]
set block_lib    [need_file [setting CHIP_BLOCK_LIB $view_dir/carillon_[string tolower $corner].lib]]
set report_file  [setting CHIP_REPORT]

# ------------------------------------------------------------------------------
# Abstracts
# ------------------------------------------------------------------------------
read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [need_file $view_dir/carillon.lef]

# ------------------------------------------------------------------------------
# Timing models of one corner
# ------------------------------------------------------------------------------
set cell_libs {}
foreach lib [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
  lappend cell_libs [file tail $lib]
}
if {[llength $cell_libs] == 0} {
  puts "ERROR: no LVT cell Liberty at corner $corner"
  exit 2
}
read_liberty $block_lib

read_verilog $top_netlist
link_design chip_top

# ------------------------------------------------------------------------------
# Clocks of the block's SDC
# ------------------------------------------------------------------------------
# The clocks are created at the top's ports under the block's names, periods
# and uncertainty. Its set_propagated_clock lines are kept for the second pass.
set created    0
set propagated {}
set sdc [open [need_file $view_dir/carillon.sdc]]
foreach line [split [read $sdc] \n] {
  if {[string match "create_clock *" $line]} {
    eval $line
    incr created
  } elseif {[string match "set_clock_uncertainty *" $line]} {
    eval $line
  } elseif {[string match "set_propagated_clock *" $line]} {
    lappend propagated $line
  }
}
close $sdc
if {$created == 0 || [llength $propagated] == 0} {
  puts "ERROR: $view_dir/carillon.sdc has no create_clock or no set_propagated_clock"
  exit 1
}

# ------------------------------------------------------------------------------
# Paths across the block's ports
# ------------------------------------------------------------------------------
set layer_pin [get_pins {u_carillon/layer_data[0]}]
set dac_pin   [get_pins {u_carillon/dac_data[0]}]
if {[llength $layer_pin] == 0 || [llength $dac_pin] == 0} {
  puts "ERROR: the block's port pins are not in the linked design"
  exit 1
}
set path_ends [dict create \
  input  [list -from [get_pins u_layer_reg/CLK] -to $layer_pin] \
  output [list -through $dac_pin -to [get_pins u_dac_reg/D]]]

set report [open $report_file w]
puts $report "corner $corner"
puts $report "block  [file tail $block_lib]"
puts $report "cells  [join $cell_libs {, }]"
close $report

# With ideal clocks the timer takes the block's tree delay off the pin's arcs,
# as for a chip tree that balances the block's registers with its own. With
# propagated clocks the top registers and the block's clk pin see the same
# edge, so the block's tree delay stands in full.
set failed 0
foreach clocks {ideal propagated} {
  if {$clocks eq "propagated"} {
    foreach line $propagated {
      eval $line
    }
  }
  dict for {name ends} $path_ends {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths {*}$ends -path_delay $delay]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "ERROR: $name path has no $check check with $clocks clocks (slack $slack)"
        set failed 1
        continue
      }
      set path [lindex $paths 0]
      set report [open $report_file a]
      puts $report [format "path %-6s %-5s %-10s slack %8.1f ps  %s -> %s" $name $check $clocks $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      close $report
    }
  }

  # Full paths
  dict for {name ends} $path_ends {
    report_checks {*}$ends -path_delay min_max -fields {slew cap input_pins} -digits 1 >> $report_file
  }
}
if {$failed} {
  exit 1
}
