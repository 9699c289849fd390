# ==============================================================================
# path_causes.tcl: setup endpoints and worst paths at SS
# ==============================================================================
# openroad -no_splash -threads 4 -exit scripts/path_causes.tcl, run from the
# repository root, with CAUSE_DEF, CAUSE_SPEF, CAUSE_SDC and CAUSE_OUT in the
# environment. CAUSE_PERIOD optionally times clk at another period (ps), and
# CAUSE_PATHS sets how many of the worst endpoints get their path (200).
# scripts/path_causes.py gives the paths their causes from what it writes.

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

proc fail {text} {
  puts "ERROR: $text"
  exit 1
}

set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set def_file     [need_file [setting CAUSE_DEF]]
set spef_file    [need_file [setting CAUSE_SPEF]]
set sdc_source   [need_file [setting CAUSE_SDC]]
set out_file     [setting CAUSE_OUT]
set period       [setting CAUSE_PERIOD none]
set path_count   [setting CAUSE_PATHS 200]
set macros       {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

if {![string is integer -strict $path_count] || $path_count < 1} {
  fail "CAUSE_PATHS is $path_count, not a positive count"
}
if {$period ne "none" && (![string is double -strict $period] || $period <= 0)} {
  fail "CAUSE_PERIOD is $period, not a period in ps"
}

# ------------------------------------------------------------------------------
# Constraints at another period
# ------------------------------------------------------------------------------
# The mode file sets clk_period itself, so a copy with that one line changed
# is written beside the output. The copy takes the common file from the
# constraints folder, which is why the session runs from the repository root.
set sdc_file $sdc_source
if {$period ne "none"} {
  set source [open $sdc_source]
  set lines [split [read $source] \n]
  close $source
  set found 0
  set copied {}
  foreach line $lines {
    if {[regexp {^set\s+clk_period\s+\S+\s*$} $line]} {
      set line "set clk_period    $period"
      incr found
    }
    lappend copied $line
  }
  if {$found != 1} {
    fail "$sdc_source sets clk_period $found times, not once"
  }
  set sdc_file [file join [file dirname $out_file] [file rootname [file tail $sdc_source]]_$period.sdc]
  set copy [open $sdc_file w]
  puts -nonewline $copy [join $copied \n]
  close $copy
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

# LVT and SLVT at SS, as the layout uses, and the RVT buffer that drives the
# inputs in the constraints. One release of each family is read.
set lib_dir $platform_dir/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {LVT SLVT} {
  dict for {family release} $releases {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail "no single Liberty file for $family $flavour SS"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty [need_file $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
foreach macro $macros {
  read_liberty [need_file $lib_dir/$macro.lib]
}

read_def $def_file

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, so the parasitics go in
# before the SDC, and again after it for the port loads that it sets.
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

proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  get_property [$pin instance] ref_name
}

emit def [file normalize $def_file]
emit spef [file normalize $spef_file]
emit sdc [file normalize $sdc_file]
foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
  emit clock $clock [format %.4f [get_property [get_clocks $clock] period]]
}

# ------------------------------------------------------------------------------
# Every setup endpoint
# ------------------------------------------------------------------------------
# An endpoint with both a clock check and a max_delay bound is found once in
# each path group, and its worst slack counts. The timer's own totals are
# taken first, because a new search frees the path ends found before it.
set worst_slack    [ps [sta::worst_slack_cmd max]]
set total_negative [ps [sta::total_negative_slack_cmd max]]
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max 1e6] {
  set name [get_full_name [$end pin]]
  set slack [$end slack]
  if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
    dict set worst $name [list $slack $end]
  }
}
if {[dict size $worst] == 0} {
  fail "no constrained setup endpoint"
}
set ranked [lsort -real -index 1 [lsort -index 0 [lmap {name entry} $worst { list $name [lindex $entry 0] }]]]
foreach pair $ranked {
  lassign $pair name slack
  emit endpoint [clean $name] [ps $slack]
}
emit totals [dict size $worst] $worst_slack $total_negative

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
# The clock figures come from the expanded report of each path. The launch
# arrival is the clock pin's time at the start register (for a port, at the
# reference register of its budget) less the launching edge. A max_delay
# bound ignores clock latency, so such a path has no clock figures.
sta::set_report_path_format full_clock_expanded

set row_pattern {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*)$}
set time_pattern {^\s*(-?[0-9.]+)\s+(.*)$}

proc report_figures {end start_pin} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set figures [dict create launch_edge - launch - capture_edge - uncertainty 0 crpr 0 setup - \
                 input_delay 0 output_delay 0 bound - arrival - required -]
  set part arrival
  foreach line [split $text \n] {
    if {[regexp $::row_pattern $line -> delay time what]} {
      set what [string trim $what]
    } elseif {[regexp $::time_pattern $line -> time what]} {
      set delay -
      set what [string trim $what]
    } else {
      continue
    }
    if {$what eq "data arrival time"} {
      dict set figures arrival $time
      set part required
      continue
    }
    if {$what eq "data required time"} {
      dict set figures required $time
      break
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $what]} {
      dict set figures [expr {$part eq "arrival" ? "launch_edge" : "capture_edge"}] $time
      continue
    }
    if {$part eq "arrival"} {
      if {$what eq "input external delay"} {
        dict set figures input_delay $delay
        dict set figures launch [expr {$time - $delay}]
      } elseif {[clean [lindex [split $what " "] 0]] eq [clean $start_pin] && [dict get $figures launch] eq "-"
                && [string match "*(in)" $what] == 0} {
        dict set figures launch [expr {$time - $delay}]
      }
      continue
    }
    switch -- $what {
      "clock uncertainty"             { dict set figures uncertainty $delay }
      "clock reconvergence pessimism" { dict set figures crpr $delay }
      "library setup time"            { dict set figures setup $delay }
      "output external delay"         { dict set figures output_delay [expr {-$delay}] }
      "max_delay"                     { dict set figures bound $delay }
    }
  }
  dict set figures text $text
  if {[dict get $figures required] eq "-"} {
    puts $text
    fail "the report of the path to [get_full_name [$end pin]] has no required time"
  }
  return $figures
}

set rank 0
foreach pair [lrange $ranked 0 [expr {$path_count - 1}]] {
  lassign $pair name slack
  incr rank
  set end [lindex [dict get $worst $name] 1]
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set figures [report_figures $end [get_full_name $start_pin]]
  if {abs([dict get $figures required] - [ps [$end data_required_time]]) > 0.02} {
    puts [dict get $figures text]
    fail "the report of the path to $name gives another required time"
  }

  if {[$end is_path_delay]} {
    set kind max_delay
    if {[dict get $figures bound] eq "-"} {
      puts [dict get $figures text]
      fail "the report of the path to $name gives no max_delay bound"
    }
    foreach key {launch_edge capture_edge launch capture crpr} {
      dict set figures $key -
    }
  } else {
    set kind [expr {[$end is_output_delay] ? "output" : "check"}]
    foreach key {launch_edge capture_edge launch} {
      if {[dict get $figures $key] eq "-"} {
        puts [dict get $figures text]
        fail "the report of the path to $name gives no [string map {_ " "} $key]"
      }
    }
    dict set figures launch [format %.4f [expr {[dict get $figures launch] - [dict get $figures launch_edge]}]]
    dict set figures capture [ps [$end target_clk_delay]]
  }
  set setup [dict get $figures setup]
  set setup [expr {$setup eq "-" ? 0 : -$setup}]
  emit path $rank [clean $name] [clean [get_full_name $start_pin]] $kind [ps $slack] \
    [ps [$end data_arrival_time]] [ps [$end data_required_time]] {*}[lmap key {
      launch_edge capture_edge bound launch capture crpr} { dict get $figures $key }] \
    [expr {-[dict get $figures uncertainty]}] $setup [dict get $figures input_delay] \
    [dict get $figures output_delay]
  foreach point $points {
    set pin [get_property $point pin]
    emit point $rank [clean [get_full_name $pin]] [cell_of $pin] [get_property $pin direction] \
      [ps [sta::time_ui_sta [get_property $point arrival]]] {*}[location $pin]
  }
}

emit end
close $out
puts "CAUSE SESSION FINISHED $rank paths"
