# ==============================================================================
# model_flat.tcl: port paths through the block's model or netlist
# ==============================================================================
# sta -exit scripts/model_flat.tcl, with MODEL_FLAT_CORNER (SS or FF),
# MODEL_FLAT_READING (model or flat) and MODEL_FLAT_REPORT set, and for the
# model reading MODEL_FLAT_LIB, for the flat one MODEL_FLAT_NETLIST,
# MODEL_FLAT_SPEF and MODEL_FLAT_PORT_SPEF.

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
set corner       [setting MODEL_FLAT_CORNER]
set reading      [setting MODEL_FLAT_READING]
set view_sdc     [need_file [setting MODEL_FLAT_SDC views/carillon.sdc]]
set top_netlist  [need_file [setting MODEL_FLAT_TOP tests/cases/model_flat_top.v]]
set report_file  [setting MODEL_FLAT_REPORT]
if {$reading ni {model flat}} {
  puts "ERROR: MODEL_FLAT_READING is $reading, not model or flat"
  exit 2
}

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------
set lib_dir $platform_dir/lib/NLDM
set flavours [expr {$reading eq "flat" ? {LVT SLVT} : {LVT}}]
foreach flavour $flavours {
  set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]]
  if {[llength $libs] == 0} {
    puts "ERROR: no $flavour cell Liberty at corner $corner"
    exit 2
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# The timer leaves the block's port nets without parasitics when the block's
# SPEF is read under the instance (153 drivers here), so model_flat.py writes
# those nets again as nets of the chip top, which are read after it.
if {$reading eq "model"} {
  read_liberty [need_file [setting MODEL_FLAT_LIB]]
  read_verilog $top_netlist
  link_design model_flat_top
} else {
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }
  read_verilog $top_netlist
  read_verilog [need_file [setting MODEL_FLAT_NETLIST]]
  link_design model_flat_top
  read_spef -path u_carillon [need_file [setting MODEL_FLAT_SPEF]]
  read_spef [need_file [setting MODEL_FLAT_PORT_SPEF]]
}

# ------------------------------------------------------------------------------
# Clocks and mode
# ------------------------------------------------------------------------------
# The clocks of the block's SDC stand at the ports of the same names, with its
# uncertainty and no derate. scan_en is held at 0, as in the functional mode
# that the models were written in.
set created 0
set sdc [open $view_sdc]
foreach line [split [read $sdc] \n] {
  if {[string match "create_clock *" $line]} {
    eval $line
    incr created
  } elseif {[string match "set_clock_uncertainty *" $line]} {
    eval $line
  }
}
close $sdc
if {$created != 2} {
  puts "ERROR: $view_sdc creates $created clocks, not clk and hclk"
  exit 1
}
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------
# Each u_in_ register of the chip top launches into one block input, and each
# u_out_ register captures one block output.
proc block_pin {register pin} {
  set port [get_full_name [get_nets -of_objects [get_pins $register/$pin]]]
  if {[llength [get_pins -quiet u_carillon/$port]] == 0} {
    puts "ERROR: u_carillon has no pin $port, which $register/$pin drives or reads"
    exit 1
  }
  return $port
}

set ends {}
foreach register [lsort [lmap cell [get_cells u_in_*] { get_full_name $cell }]] {
  set port [block_pin $register QN]
  set into [expr {$reading eq "model" ? "-to" : "-through"}]
  lappend ends input $port [list -from [get_pins $register/CLK] $into [get_pins u_carillon/$port]]
}
foreach register [lsort [lmap cell [get_cells u_out_*] { get_full_name $cell }]] {
  set port [block_pin $register D]
  lappend ends output $port [list -through [get_pins u_carillon/$port] -to [get_pins $register/D]]
}
if {[llength $ends] == 0} {
  puts "ERROR: $top_netlist holds no u_in_ or u_out_ register"
  exit 1
}

set report [open $report_file w]
puts $report "corner $corner"
puts $report "reading $reading"
set failed 0
foreach {direction port arguments} $ends {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths {*}$arguments -path_delay $delay]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      puts "ERROR: $direction $port has no $check path (slack $slack)"
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "path %-6s %-16s %-5s slack %9.2f ps  %s -> %s" $direction $port $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
if {$failed} {
  exit 1
}
