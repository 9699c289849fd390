# ==============================================================================
# sram_clock_report.tcl: SRAM clock lead and input slack per macro
# ==============================================================================
# openroad -exit scripts/sram_clock_report.tcl, with SRAM_CLOCK_DEF,
# SRAM_CLOCK_SPEF, SRAM_CLOCK_SDC and SRAM_CLOCK_CORNER (SS or FF) in the
# environment. SRAM_CLOCK_COUNT is the number of macros that the layout must
# hold (11 unless set).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    puts "SRAM CLOCK FAIL $name is not set"
    exit 1
  }
  return $default
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "SRAM CLOCK FAIL missing file $path"
    exit 1
  }
  return $path
}

set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set def_file     [need_file [setting SRAM_CLOCK_DEF]]
set spef_file    [need_file [setting SRAM_CLOCK_SPEF]]
set sdc_file     [need_file [setting SRAM_CLOCK_SDC]]
set corner       [setting SRAM_CLOCK_CORNER]
set macro_count  [setting SRAM_CLOCK_COUNT 11]
set radius       20.0
set macros       {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
set data_pins    {addr_in* we_in wd_in* ce_in}

if {$corner ni {SS FF}} {
  puts "SRAM CLOCK FAIL SRAM_CLOCK_CORNER is $corner, not SS or FF"
  exit 1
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

# One release of each family: the kit also holds a later SIMPLE_RVT_FF
# release, which a glob would read over the first.
set lib_dir  $platform_dir/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {LVT SLVT RVT} {
  dict for {family release} $releases {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "SRAM CLOCK FAIL no single Liberty file for $family $flavour $corner"
      exit 1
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
# The port budgets count from the mean clock arrival, so the parasitics come
# first. They are read again after the constraints, because the port loads
# that the SDC sets are timed only once the file is read anew.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# ------------------------------------------------------------------------------
# Readings
# ------------------------------------------------------------------------------
set failures {}

# A pin property in ps, or "" when the timer has no finite value for it: an
# unclocked pin or an endpoint without a path.
proc value_of {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) >= 1e6} {
    return ""
  }
  return $value
}

proc reading {pin property what} {
  set value [value_of $pin $property]
  if {$value eq ""} {
    lappend ::failures "[get_full_name $pin] has no $what ($property reads '[get_property $pin $property]')"
  }
  return $value
}

# One failure line for the pins of a macro that share a fault
proc pin_failure {name pins fault} {
  if {![llength $pins]} {
    return
  }
  set shown [lrange $pins 0 3]
  set more  [expr {[llength $pins] > 4 ? " and [expr {[llength $pins] - 4}] more" : ""}]
  set noun  [expr {[llength $pins] == 1 ? "input" : "inputs"}]
  lappend ::failures "$name: [llength $pins] $noun $fault ([join $shown {, }]$more)"
}

proc cell_name {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

proc driver_of {pin} {
  get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"
}

proc location {pin} {
  set box   [[sta::sta_to_db_pin $pin] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc show {value} {
  if {$value eq ""} {
    return -
  }
  format %.1f $value
}

# The clock path back from a macro pin, one driving instance a step, through
# clock gates (CLK) and single-input cells, up to the clock port. The gate is
# the clock gate nearest the pin, and the driver the first other cell.
proc clock_path {pin} {
  set gate   ""
  set driver ""
  set at     $pin
  for {set step 0} {$step < 64} {incr step} {
    set source [driver_of $at]
    if {[llength $source] != 1} {
      break
    }
    set cell   [get_cells -of_objects $source]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match ICG* [get_property $cell ref_name]]} {
      if {$gate eq ""} {
        set gate $cell
      }
      set at [get_pins [get_full_name $cell]/CLK]
      continue
    }
    if {$driver eq ""} {
      set driver $source
    }
    if {$gate ne "" || [llength $inputs] != 1} {
      break
    }
    set at $inputs
  }
  list $driver $gate
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set memories {}
foreach macro $macros {
  foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
    lappend memories $cell
  }
}
set memories [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $memories]
if {[llength $memories] != $macro_count} {
  lappend failures "the layout holds [llength $memories] SRAM macros, not $macro_count"
}

# Flip-flops of each clock, with their clock pin places. Spare flip-flops,
# macros and clock gates are left out.
proc registers_of {clock} {
  if {[dict exists $::register_places $clock]} {
    return [dict get $::register_places $clock]
  }
  set places {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind [get_property $cell ref_name]
    if {$kind in $::macros || [string match ICG* $kind] || [string match spare_* [get_full_name $cell]]} {
      continue
    }
    lappend places [list $pin {*}[location $pin]]
  }
  dict set ::register_places $clock $places
  return $places
}
set register_places {}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set columns {"%-42s" "%-22s" "%-20s" "%-20s" "%8s" "%8s" "%6s" "%8s" "%7s" "%8s" "%8s" "%5s" "%9s" "%9s" "%8s"}
set row_format [join $columns " "]

puts ""
puts "SRAM clocks at $corner (ps)"
puts "  Arrivals are rising. The register mean is the late arrival at the flip-flops"
puts "  within $radius um of the clock pin, and the lead is that mean less the pin's"
puts "  late arrival. Slacks are the worst over addr_in, we_in, wd_in and ce_in, and"
puts "  over the gate's ENA pin. Tied inputs are driven by tie cells and untimed."
puts [format $row_format instance driver "driver cell" "gate cell" "pin late" "early" \
  regs "reg mean" lead hold setup tied "ENA setup" "ENA hold" "gate CLK"]

set worst_hold     ""
set worst_hold_pin ""

foreach memory $memories {
  set name [get_full_name $memory]
  set clock_pin [get_pins -quiet $name/clk]
  if {[llength $clock_pin] != 1} {
    lappend failures "$name has no clk pin"
    continue
  }

  # Clock path
  lassign [clock_path $clock_pin] driver gate
  if {$driver eq ""} {
    lappend failures "$name/clk has no driver"
    set driver_name -
    set driver_cell -
  } else {
    set driver_name [get_full_name [get_cells -of_objects $driver]]
    set driver_cell [cell_name $driver]
  }
  set gate_cell [expr {$gate eq "" ? "-" : [get_property $gate ref_name]}]

  set late  [reading $clock_pin arrival_max_rise "late clock arrival"]
  set early [reading $clock_pin arrival_min_rise "early clock arrival"]

  # Registers around the pin
  set clocks [get_property $clock_pin clocks]
  set count 0
  set mean  ""
  if {[llength $clocks] != 1} {
    lappend failures "$name/clk carries [llength $clocks] clocks, not one"
  } else {
    lassign [location $clock_pin] x y
    set sum 0.0
    foreach item [registers_of [lindex $clocks 0]] {
      lassign $item pin px py
      if {abs($px - $x) + abs($py - $y) > $radius} {
        continue
      }
      set arrival [reading $pin arrival_max_rise "late clock arrival"]
      if {$arrival eq ""} {
        continue
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count == 0} {
      lappend failures "$name has no flip-flop within $radius um of its clock pin"
    } else {
      set mean [expr {$sum / $count}]
    }
  }
  set lead [expr {$mean ne "" && $late ne "" ? $mean - $late : ""}]

  # Data bits that a table does not use are tied low. They carry no path, so
  # they are counted apart and are the only inputs left untimed.
  set hold  ""
  set setup ""
  set inputs [get_pins -quiet [lmap pattern $data_pins { string cat $name / $pattern }]]
  if {![llength $inputs]} {
    lappend failures "$name has no data input pins"
  }
  set tied      0
  set untimed   {}
  set unchecked {}
  set negative  {}
  foreach pin $inputs {
    set source [driver_of $pin]
    if {[llength $source] == 1 && [string match TIE* [cell_name $source]]} {
      incr tied
      continue
    }
    set pin_name  [lindex [split [get_full_name $pin] /] end]
    set pin_hold  [value_of $pin slack_min]
    set pin_setup [value_of $pin slack_max]
    if {$pin_hold eq ""} {
      lappend untimed $pin_name
    } else {
      if {$hold eq "" || $pin_hold < $hold} {
        set hold $pin_hold
      }
      if {$worst_hold eq "" || $pin_hold < $worst_hold} {
        set worst_hold     $pin_hold
        set worst_hold_pin [get_full_name $pin]
      }
      if {$pin_hold < 0} {
        lappend negative [list $pin_hold $pin_name]
      }
    }
    if {$pin_setup eq ""} {
      lappend unchecked $pin_name
    } elseif {$setup eq "" || $pin_setup < $setup} {
      set setup $pin_setup
    }
  }
  pin_failure $name $untimed "without a hold check"
  pin_failure $name $unchecked "without a setup check"
  pin_failure $name [lmap item [lsort -real -index 0 $negative] { format "%s %.1f ps" {*}[lreverse $item] }] \
    "with negative hold slack"

  # Clock gate
  set enable_setup ""
  set enable_hold  ""
  set gate_clock   ""
  if {$gate ne ""} {
    set gate_name [get_full_name $gate]
    set enable [get_pins $gate_name/ENA]
    set enable_setup [reading $enable slack_max "clock gating setup check"]
    set enable_hold  [reading $enable slack_min "clock gating hold check"]
    set gate_clock   [reading [get_pins $gate_name/CLK] arrival_max_rise "late clock arrival"]
    foreach {check slack} [list setup $enable_setup hold $enable_hold] {
      if {$slack ne "" && $slack < 0} {
        lappend failures [format "%s/ENA %s slack %.1f ps" $gate_name $check $slack]
      }
    }
  }

  puts [format $row_format $name $driver_name $driver_cell $gate_cell [show $late] [show $early] \
    $count [show $mean] [show $lead] [show $hold] [show $setup] $tied [show $enable_setup] [show $enable_hold] \
    [show $gate_clock]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts ""
if {$worst_hold eq ""} {
  lappend failures "no macro input hold slack was read"
} else {
  puts [format "Worst macro input hold slack at %s: %.1f ps at %s" $corner $worst_hold $worst_hold_pin]
}

foreach failure $failures {
  puts "SRAM CLOCK FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "SRAM CLOCK PASS"
