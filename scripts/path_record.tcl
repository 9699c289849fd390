# ==============================================================================
# path_record.tcl: worst paths and clock sinks at one corner
# ==============================================================================
# openroad -exit scripts/path_record.tcl, with RECORD_DEF, RECORD_SPEF,
# RECORD_SDC, RECORD_CORNER (SS, TT or FF) and RECORD_OUT in the environment.
# RECORD_ENDS optionally names a file of setup endpoints, one pin a line.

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
set def_file     [need_file [setting RECORD_DEF]]
set spef_file    [need_file [setting RECORD_SPEF]]
set sdc_file     [need_file [setting RECORD_SDC]]
set corner       [setting RECORD_CORNER]
set out_file     [setting RECORD_OUT]
set ends_file    [setting RECORD_ENDS none]
set macros       {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

if {$corner ni {SS TT FF}} {
  puts "ERROR: RECORD_CORNER is $corner, not SS, TT or FF"
  exit 2
}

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

# One release of each family, as the sign-off run reads them. The kit also
# holds a later SIMPLE_RVT_FF release, which a glob would read twice.
set lib_dir $platform_dir/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {RVT LVT SLVT} {
  dict for {family release} $releases {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "ERROR: no single Liberty file for $family $flavour $corner"
      exit 2
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  read_liberty [need_file $lib_dir/$macro.lib]
}

read_def $def_file

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The port budgets in the SDC count from the mean clock arrival, so the
# parasitics must be in before it. They are read again afterwards because the
# timer keeps the net models it reduced while the SDC asked for arrivals, and
# those would miss the port loads that the SDC sets.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

set out [open $out_file w]
fconfigure $out -buffering line

proc emit {args} {
  puts $::out [join $args \t]
}

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

proc clean {name} {
  string map {\\ {}} $name
}

proc location {pin} {
  if {[$pin is_top_level_port]} {
    return {- -}
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  list [format %.2f [expr {double($x) / $units}]] [format %.2f [expr {double($y) / $units}]]
}

emit corner $corner
emit def [file normalize $def_file]
emit spef [file normalize $spef_file]
emit sdc [file normalize $sdc_file]

# ------------------------------------------------------------------------------
# Setup paths
# ------------------------------------------------------------------------------
# Each point gives its arrival, so the report can part cell delay (input to
# output of one instance) from wire delay (driver to load).
if {$ends_file ne "none"} {
  set rank 0
  foreach line [split [read [open [need_file $ends_file]]] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    incr rank
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
      puts "ERROR: endpoint $name not found"
      exit 1
    }
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      puts "ERROR: no setup path to $name"
      exit 1
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set start [clean [get_full_name [get_property [lindex $points 0] pin]]]
    emit path $rank [clean $name] $start [ps [$end slack]] [ps [$end data_arrival_time]] \
      [ps [$end data_required_time]] [ps [$end target_clk_delay]] [ps [$end margin]]
    foreach point $points {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        set cell port
      } else {
        set cell [get_property [$pin instance] ref_name]
      }
      emit point $rank [clean [get_full_name $pin]] $cell [get_property $pin direction] \
        [ps [sta::time_ui_sta [get_property $point arrival]]] {*}[location $pin]
    }
  }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Walks each clock from its port through buffers, inverters and clock gates
# to the register and SRAM clock pins, noting the nearest gate above each.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

proc loads {pin} {
  if {[$pin is_top_level_port]} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
  } else {
    set net [$pin net]
  }
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  set found {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {[get_property $load direction] eq "input"} {
      lappend found $load
    }
  }
  $pins finish
  return $found
}

proc arrival {pin side} {
  ps [sta::time_ui_sta [get_property $pin arrival_${side}_rise]]
}

foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
  set waiting {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend waiting [list $source - 0]
  }
  for {set at 0} {$at < [llength $waiting]} {incr at} {
    lassign [lindex $waiting $at] driver gate depth
    foreach load [loads $driver] {
      set name [get_full_name $load]
      set instance [$load instance]
      set cell [get_property $instance ref_name]
      set instance_name [clean [get_full_name $instance]]
      if {[dict exists $clock_pins $name]} {
        emit sink $clock [clean $name] $cell [expr {$cell in $::macros}] $gate \
          [arrival $load min] [arrival $load max]
        continue
      }
      set view [$instance liberty_cell]
      set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
      if {$view eq "NULL" || [llength $outputs] != 1} {
        emit load $clock [clean $name] $cell
        continue
      }
      if {[$view is_buffer]} {
        set kind buffer
      } elseif {[$view is_inverter]} {
        set kind inverter
      } elseif {[string match ICG* $cell]} {
        set kind gate
      } else {
        set kind other
      }
      emit tree $clock $instance_name $cell $kind $gate $depth [arrival $load min] [arrival $load max]
      set below [expr {$kind eq "gate" ? $instance_name : $gate}]
      lappend waiting [list [lindex $outputs 0] $below [expr {$depth + 1}]]
    }
  }
}

emit end
close $out
puts "RECORD SESSION FINISHED $corner"
