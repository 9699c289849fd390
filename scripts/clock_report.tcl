# ==============================================================================
# clock_report.tcl: clock skew and insertion delay per clock
# ==============================================================================
# openroad -exit scripts/clock_report.tcl, with the layout and its constraints
# named in the environment (CLOCK_DEF, CLOCK_SDC; CLOCK_SPEF, CLOCK_TOP and
# the limits CLOCK_MAX_SKEW_PS and CLOCK_MAX_INSERTION_PS are optional).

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

set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set def_file     [need_file [setting CLOCK_DEF]]
set sdc_file     [need_file [setting CLOCK_SDC]]
set max_skew     [setting CLOCK_MAX_SKEW_PS none]
set max_insert   [setting CLOCK_MAX_INSERTION_PS none]
set macros       {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $macros {
  read_lef [need_file $platform_dir/lef/$macro.lef]
}

set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty [need_file $lib_dir/$macro.lib]
}

read_def $def_file

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The parasitics come first, because the port delays name the register
# nearest the mean clock arrival when the constraints are read. A port load
# set after a SPEF file is timed only once the file is read again.
proc read_parasitics {} {
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef [need_file $::env(CLOCK_SPEF)]
  } else {
    source [need_file $::platform_dir/setRC.tcl]
    estimate_parasitics -placement
  }
}

read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
proc clock_name {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

proc is_macro {pin} {
  return [expr {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name] in $::macros}]
}

# Register clock pins at the ports: the first register behind each input and
# the last ones ahead of each output.
proc port_registers {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set found {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $sources} continue
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      set pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
      if {[llength $pin]} {
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  foreach port [all_outputs] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $start direction] eq "input" && ![is_macro $start]} {
        dict set found [get_full_name $start] $start
      }
    }
  }
  return [dict values $found]
}

proc summary {label pins} {
  if {![llength $pins]} {
    return {}
  }
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set least [tcl::mathfunc::min {*}$arrivals]
  set most  [tcl::mathfunc::max {*}$arrivals]
  set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "  %-16s %7d %10.1f %10.1f %10.1f %8.1f" $label [llength $pins] $least $mean $most [expr {$most - $least}]]
  return [list $most [expr {$most - $least}]]
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set port_pins [lmap pin [port_registers] { expr {[dict exists $register_pins [get_full_name $pin]] ? $pin : [continue]} }]
set failures {}

puts "Clock arrival at the sinks, slow corner, late edge (ps)"
puts [format "  %-16s %7s %10s %10s %10s %8s" sinks count min mean max skew]
foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
  puts "$clock"
  set registers {}
  set memories {}
  set direct 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_macro $pin]} {
      lappend memories $pin
    } else {
      lappend registers $pin
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      incr direct
    }
  }
  set at_ports {}
  foreach pin $port_pins {
    if {[clock_name $pin] eq $clock} {
      lappend at_ports $pin
    }
  }

  if {![llength $registers]} {
    lappend failures "$clock reaches no register"
    continue
  }
  lassign [summary registers $registers] insertion skew
  summary "port registers" $at_ports
  summary macros $memories

  if {$direct > 0} {
    lappend failures "$clock has no tree: $direct sinks hang on the clock port"
  }
  if {$max_skew ne "none" && $skew > $max_skew} {
    lappend failures [format "%s skew %.1f ps is over %s ps" $clock $skew $max_skew]
  }
  if {$max_insert ne "none" && $insertion > $max_insert} {
    lappend failures [format "%s insertion delay %.1f ps is over %s ps" $clock $insertion $max_insert]
  }
}

foreach failure $failures {
  puts "CLOCK FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CLOCK PASS"
