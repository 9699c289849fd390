# ==============================================================================
# leakage_eco.tcl: SLVT to LVT swaps on the routed database
# ==============================================================================

set_thread_count $::env(NUM_CORES)
set report_file $::env(LEAKAGE_REPORT)
set setup_guard [expr { double($::env(LEAKAGE_SETUP_GUARD)) }]
set hold_guard  [expr { double($::env(LEAKAGE_HOLD_GUARD)) }]

# ------------------------------------------------------------------------------
# Libraries, design and parasitics
# ------------------------------------------------------------------------------
# The typical corner is loaded for the power figures at TT. It is timed too,
# so its hold counts against the guard like that of SS and FF.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast typical
foreach { corner kit } { slow SS fast FF typical TT } {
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

read_db $::env(LEAKAGE_ODB)
set ::clock_tree_built 1
source $::env(LEAKAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner { slow fast typical } {
  read_spef -corner $corner $::env(LEAKAGE_SPEF)
}

# The port budgets count from the mean clock arrival as it stands when the
# constraints are read. Read before the parasitics, they gave the scan input
# hops 3.3 ps less hold at FF than read after, which is nearer sign-off. Each
# mode change reads them again, so they are read again here as well.
source $::env(LEAKAGE_SDC)

set report [open $report_file w]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
# Standard-cell leakage is the design's less the macros' (watts).
proc cell_leakage { corner } {
  set power [sta::design_power $corner]
  return [expr { [lindex $power 2] - [lindex $power 18] }]
}

proc worst_to { clock delay corner } {
  set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } { return "--" }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc timing_figures { mode } {
  set row [list $mode]
  foreach corner { slow fast typical } {
    lappend row [format %.1f [worst_slack -max -corner $corner]] [format %.1f [worst_slack -min -corner $corner]]
  }
  foreach clock { clk hclk } {
    lappend row [worst_to $clock max slow] [worst_to $clock min fast]
  }
  lappend row [format %.1f [total_negative_slack -max]]
  return $row
}

proc limit_figures {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
            [sta::max_fanout_violation_count]]
}

proc use_mode { mode } {
  if { $mode eq "shift" } { source $::env(LEAKAGE_SHIFT_SDC) } else { source $::env(LEAKAGE_SDC) }
}

proc all_figures { stage } {
  global report
  set figures [dict create]
  dict set figures leakage_tt [cell_leakage typical]
  dict set figures leakage_ss [cell_leakage slow]
  dict set figures func [timing_figures func]
  dict set figures limits [limit_figures]
  use_mode shift
  dict set figures shift [timing_figures shift]
  use_mode func
  puts $report "$stage"
  puts $report [format "  standard-cell leakage  TT %8.2f uW  SS %8.2f uW" \
    [expr { 1e6 * [dict get $figures leakage_tt] }] [expr { 1e6 * [dict get $figures leakage_ss] }]]
  puts $report [format "  %-6s %8s %8s %8s %8s %8s %8s %9s %9s %9s %9s %9s" mode \
    "SS set" "SS hold" "FF set" "FF hold" "TT set" "TT hold" "clk set" "clk hold" "hclk set" "hclk hold" "TNS"]
  foreach mode { func shift } {
    puts $report [format "  %-6s %8s %8s %8s %8s %8s %8s %9s %9s %9s %9s %9s" {*}[dict get $figures $mode]]
  }
  puts $report [format "  slew, capacitance and fanout violations  %d %d %d" {*}[dict get $figures limits]]
  puts $report [format "  least slew and capacitance slack over limit  %.3f %.3f" \
    [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]]
  puts $report ""
  flush $report
  return $figures
}

set before [all_figures "before"]
foreach corner { typical slow } {
  with_output_to_variable power { report_power -corner $corner }
  puts $report "report_power -corner $corner, before\n$power"
}

# Each guard is held at the mode's own figure where that starts below it.
set setup_floor [dict create]
set hold_floor  [dict create]
foreach mode { func shift } {
  set row [dict get $before $mode]
  dict set setup_floor $mode [expr { min($setup_guard, [lindex $row 1], [lindex $row 3], [lindex $row 5]) }]
  dict set hold_floor  $mode [expr { min($hold_guard, [lindex $row 2], [lindex $row 4], [lindex $row 6]) }]
}
set limits_before [dict get $before limits]

# ------------------------------------------------------------------------------
# LVT twins
# ------------------------------------------------------------------------------
# A twin is taken only where its size and every pin shape equal the SLVT
# master's, so that a swap needs no new routing.
proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set twin [dict create]
set unlike {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { ![string match *_ASAP7_75t_SL $name] || [$master getType] ne "CORE" } { continue }
    set lvt_name [regsub {_SL$} $name _L]
    set lvt [[ord::get_db] findMaster $lvt_name]
    set liberty [get_lib_cells -quiet */$lvt_name]
    if { $lvt eq "NULL" || [llength $liberty] == 0 } { continue }
    if { [$lvt getWidth] != [$master getWidth] || [$lvt getHeight] != [$master getHeight]
         || [pin_shapes $lvt] ne [pin_shapes $master] } {
      lappend unlike $name
      continue
    }
    dict set twin $name [lindex $liberty 0]
  }
}
utl::info FLW 960 "Leakage ECO: [dict size $twin] SLVT masters with an LVT twin, [llength $unlike] unlike"
puts $report "SLVT masters with an LVT twin of the same size and pins: [dict size $twin]"
puts $report "SLVT masters whose LVT twin differs: [llength $unlike] [lsort $unlike]"
puts $report ""

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------
# Clock tree cells stay as they are, because a slower clock path moves the
# skew that hold repair was done against. The timer's is_clock does not mark
# the tree's buffers, so a cell on a net that the tree builder made a clock
# net counts as clock too: with the SLVT tree of the 626 ps grade the stage
# had given 235 of its 739 buffers their LVT twins.
proc cell_slack { inst } {
  set worst 1e30
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } { return -1e30 }
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if { [get_property $pin is_clock] } { return -1e30 }
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } { set worst $slack }
  }
  return $worst
}

set candidates {}
set original [dict create]
foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set master [get_property $inst ref_name]
  if { ![dict exists $twin $master] } { continue }
  if { [cell_slack $inst] < -1e29 } { continue }
  lappend candidates $inst
  dict set original [get_full_name $inst] [lindex [get_lib_cells */$master] 0]
}
utl::info FLW 961 "Leakage ECO: [llength $candidates] SLVT cells may take their twin"

# ------------------------------------------------------------------------------
# Reverts
# ------------------------------------------------------------------------------
# A failing path gives back the cell of the batch on it with the longest
# delay. A path with none on it was slowed through the slews that the timer
# merges at each pin, so it gives back the batch's cells in the fan-in of its
# pins, one cell level further back at a time.
proc revert { name } {
  global batch original swapped
  replace_cell [get_cells $name] [dict get $original $name]
  dict unset batch $name
  dict unset swapped $name
}

proc revert_on_path { path } {
  global batch
  set longest ""
  set longest_delay -1
  set previous_arrival ""
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { ![get_property $pin is_port] } {
      set name [get_full_name [get_property $pin instance]]
      if { [get_property $pin direction] eq "output" && [dict exists $batch $name]
           && $previous_arrival ne "" && $arrival - $previous_arrival > $longest_delay } {
        set longest $name
        set longest_delay [expr { $arrival - $previous_arrival }]
      }
      lappend pins $pin
    }
    set previous_arrival $arrival
  }
  if { $longest ne "" } {
    revert $longest
    return 1
  }
  foreach levels { 1 2 3 4 } {
    set reverted 0
    foreach inst [get_fanin -to $pins -only_cells -levels $levels] {
      set name [get_full_name $inst]
      if { [dict exists $batch $name] } {
        revert $name
        incr reverted
      }
    }
    if { $reverted > 0 } { return $reverted }
  }
  return 0
}

# Drivers of the nets that break a slew, capacitance or fanout limit
proc revert_on_limits {} {
  global batch
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set reverted 0
  foreach line [split $text \n] {
    set pin [get_pins -quiet [lindex $line 0]]
    if { [llength $pin] != 1 } { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_property $driver instance]]
      if { [dict exists $batch $name] } {
        revert $name
        incr reverted
      }
    }
  }
  return $reverted
}

proc limits_worse {} {
  global limits_before
  foreach now [limit_figures] then $limits_before {
    if { $now > $then } { return 1 }
  }
  return 0
}

# Reverts until the mode meets its floors; returns the count, or -1 when a
# failure is not the batch's.
proc repair_mode { mode } {
  global setup_floor hold_floor
  set total 0
  while { 1 } {
    set paths [concat \
      [find_timing_paths -path_delay max -slack_max [expr { [dict get $setup_floor $mode] - 1e-3 }] \
         -group_path_count 100000 -endpoint_path_count 1] \
      [find_timing_paths -path_delay min -slack_max [expr { [dict get $hold_floor $mode] - 1e-3 }] \
         -group_path_count 100000 -endpoint_path_count 1]]
    set limits_broken [expr { $mode eq "func" && [limits_worse] }]
    if { [llength $paths] == 0 && !$limits_broken } { return $total }
    set reverted 0
    foreach path $paths { incr reverted [revert_on_path $path] }
    if { $limits_broken } { incr reverted [revert_on_limits] }
    if { $reverted == 0 } { return -1 }
    incr total $reverted
  }
}

# ------------------------------------------------------------------------------
# Swaps in batches by slack
# ------------------------------------------------------------------------------
# Each batch takes the cells whose worst path still has the given room over the
# guard (ps). Cells given back are not tried again.
set swapped [dict create]
set given_back [dict create]
puts $report "batches"
puts $report [format "  %-5s %8s %8s %10s %8s %9s %12s" room tried kept "given back" swapped "SS setup" "TT leakage"]
foreach room { 150 100 70 50 40 32 26 21 17 14 11 8 6 4 2 } {
  set batch [dict create]
  foreach inst $candidates {
    set name [get_full_name $inst]
    if { [dict exists $swapped $name] || [dict exists $given_back $name] } { continue }
    if { [cell_slack $inst] >= $setup_guard + $room } { dict set batch $name 1 }
  }
  set tried [dict keys $batch]
  if { [llength $tried] == 0 } { continue }
  foreach name $tried {
    set inst [get_cells $name]
    replace_cell $inst [dict get $twin [get_property $inst ref_name]]
    dict set swapped $name 1
  }

  # Func and shift in turn, until a pass gives nothing back
  while { 1 } {
    set func_count [repair_mode func]
    use_mode shift
    set shift_count [repair_mode shift]
    use_mode func
    if { $func_count < 0 || $shift_count < 0 } {
      utl::warn FLW 962 "Leakage ECO: a failure that batch $room did not cause; the batch is given back"
      foreach name [dict keys $batch] { revert $name }
      break
    }
    if { $shift_count == 0 } { break }
  }

  foreach name $tried {
    if { ![dict exists $swapped $name] } { dict set given_back $name 1 }
  }
  puts $report [format "  %-5s %8d %8d %10d %8d %9.1f %9.2f uW" $room [llength $tried] [dict size $batch] \
    [expr { [llength $tried] - [dict size $batch] }] [dict size $swapped] [worst_slack -max -corner slow] \
    [expr { 1e6 * [cell_leakage typical] }]]
  flush $report
}
puts $report ""

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set after [all_figures "after"]
foreach corner { typical slow } {
  with_output_to_variable power { report_power -corner $corner }
  puts $report "report_power -corner $corner, after\n$power"
}

set cells 0
set slvt 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if { ![regexp {_ASAP7_75t_(L|SL)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } { continue }
  incr cells
  if { [string match *_SL $master] } { incr slvt }
}

set summary {}
lappend summary [format "cells swapped SLVT to LVT %d of %d, given back %d, resized 0" \
  [dict size $swapped] [llength $candidates] [dict size $given_back]]
lappend summary [format "SLVT share %.2f%% (%d of %d standard cells)" [expr { 100.0 * $slvt / $cells }] $slvt $cells]
foreach { key corner } { leakage_tt TT leakage_ss SS } {
  set old [expr { 1e6 * [dict get $before $key] }]
  set new [expr { 1e6 * [dict get $after $key] }]
  lappend summary [format "standard-cell leakage at %s %.2f uW -> %.2f uW (%.1f%%)" $corner $old $new \
    [expr { 100.0 * ($new - $old) / $old }]]
}
foreach mode { func shift } {
  set old [dict get $before $mode]
  set new [dict get $after $mode]
  lappend summary [format "%s setup WNS at SS %s -> %s ps, TNS %s -> %s ps" $mode \
    [lindex $old 1] [lindex $new 1] [lindex $old end] [lindex $new end]]
  lappend summary [format "%s hold WNS at SS %s -> %s, FF %s -> %s, TT %s -> %s ps" $mode \
    [lindex $old 2] [lindex $new 2] [lindex $old 4] [lindex $new 4] [lindex $old 6] [lindex $new 6]]
}
puts $report "summary"
foreach line $summary {
  puts $report "  $line"
  utl::info FLW 963 "Leakage ECO: $line"
}
close $report

write_db $::env(LEAKAGE_RESULT)
