# ==============================================================================
# slvt_swap.tcl: SLVT twins on late paths, by gain per leakage
# ==============================================================================

namespace eval ::carillon_slvt {}

# ------------------------------------------------------------------------------
# Liberty leakage
# ------------------------------------------------------------------------------
# Each cell's leakage_power groups without a "when" give its mean leakage, in
# the pW of the kit's files. Only the loaded LVT and SLVT files of one process
# corner (TT or SS) are read.
proc ::carillon_slvt::liberty_leakage { kit } {
  set files {}
  foreach library [get_libs *] {
    set file [get_property $library filename]
    if { [regexp "_(LVT|SLVT)_${kit}_" [file tail $file]] && $file ni $files } { lappend files $file }
  }
  set table [dict create]
  foreach file $files {
    set channel [open $file rb]
    if { [string match *.gz $file] } { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    set cell ""
    set pattern {cell \(\s*"?([^)"]+)"?\s*\)|leakage_power \(\) \{\s*value : ([^;]+);\s*(when)?}
    foreach { - name value condition } [regexp -all -inline $pattern $text] {
      if { $name ne "" } {
        set cell $name
        dict set table $cell 0.0
      } elseif { $condition eq "" && $cell ne "" } {
        dict set table $cell [expr { [dict get $table $cell] + $value }]
      }
    }
  }
  return [list $files $table]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
# Standard cells leave out taps, fill and decaps, as the SLVT share check does.
# Ties are counted.
proc ::carillon_slvt::cell_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } { continue }
    incr cells
    if { [string match *_SL $master] } { incr slvt }
  }
  return [list $cells $slvt]
}

# Standard-cell leakage (W): the design's less the macros'
proc ::carillon_slvt::cell_leakage { corner } {
  set power [sta::design_power [sta::find_corner $corner]]
  return [expr { [lindex $power 2] - [lindex $power 18] }]
}

# Setup at the slow corner: worst slack, total negative slack, and the count
# and total of the endpoints below the target
proc ::carillon_slvt::setup_figures { target } {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max [expr { $target - 1e-3 }]]
  set below 0.0
  foreach path $paths {
    set below [expr { $below + [get_property $path slack] - $target }]
  }
  return [dict create wns [worst_slack -max -corner slow] tns [total_negative_slack -max -corner slow] \
            failing [llength $paths] below $below paths $paths]
}

proc ::carillon_slvt::hold_figures { corners } {
  set figures [dict create]
  foreach corner $corners {
    dict set figures $corner [worst_slack -min -corner $corner]
  }
  return $figures
}

proc ::carillon_slvt::limit_figures {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
            [sta::max_fanout_violation_count]]
}

# ------------------------------------------------------------------------------
# Twins
# ------------------------------------------------------------------------------
proc ::carillon_slvt::pin_shapes { master } {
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

# The SLVT twin of an LVT master, or "" where there is none of the same size
# and pin shapes, so that a swap needs no new placement or routing
proc ::carillon_slvt::twin_of { master_name } {
  variable twins
  if { [dict exists $twins $master_name] } { return [dict get $twins $master_name] }
  set twin ""
  set twin_name [regsub {_L$} $master_name _SL]
  set master [[ord::get_db] findMaster $master_name]
  set slvt [[ord::get_db] findMaster $twin_name]
  set liberty [get_lib_cells -quiet */$twin_name]
  if { $master ne "NULL" && $slvt ne "NULL" && [llength $liberty] > 0
       && ![get_property [lindex $liberty 0] dont_use]
       && [$master getWidth] == [$slvt getWidth] && [$master getHeight] == [$slvt getHeight]
       && [pin_shapes $master] eq [pin_shapes $slvt] } {
    set twin $twin_name
  }
  dict set twins $master_name $twin
  return $twin
}

# Clock tree cells and clock gates keep their Vt, because the skew that hold
# was repaired against would move. Flip-flops may swap: their clock-to-output
# arc starts every path that they launch.
proc ::carillon_slvt::eligible { name } {
  variable eligibility
  variable leakage
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  if { ![string match *_ASAP7_75t_L $master] } { return "" }
  if { [dict exists $eligibility $name] } { return [dict get $eligibility $name] }
  set twin ""
  if { ![[sta::sta_to_db_inst $inst] isDoNotTouch] } { set twin [twin_of $master] }
  if { $twin ne "" && (![dict exists $leakage $master] || ![dict exists $leakage $twin]) } { set twin "" }
  if { $twin ne "" } {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if { [get_property $pin is_clock] } { set twin "" }
    }
    # The timer's is_clock leaves out the tree's buffers; the nets that the
    # tree builder made are clock nets in the database.
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } { set twin "" }
    }
  }
  dict set eligibility $name $twin
  return $twin
}

proc ::carillon_slvt::swap { names to } {
  variable original
  foreach name $names {
    if { $to eq "slvt" } {
      set master [get_property [get_cells $name] ref_name]
      dict set original $name [lindex [get_lib_cells */$master] 0]
      replace_cell [get_cells $name] [lindex [get_lib_cells */[twin_of $master]] 0]
    } else {
      replace_cell [get_cells $name] [dict get $original $name]
    }
  }
}

# Largest late arc delay (that of the slow corner) from one pin to another, or
# from any pin of the cell where "from" is empty (a flip-flop's clock pin)
proc ::carillon_slvt::arc_delay { from to } {
  if { $from eq "" } {
    set edges [get_timing_edges -to [get_pins $to]]
  } else {
    set edges [get_timing_edges -from [get_pins $from] -to [get_pins $to]]
  }
  set delay 0.0
  foreach edge $edges {
    set delay [expr { max($delay, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall]) }]
  }
  return $delay
}

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------
# Returns a dict by cell name of its arcs on the failing paths, each
# {path from to delay}, where delay is the arc's share of the path (ps) or ""
# for a launching flip-flop.
proc ::carillon_slvt::collect { paths rejected } {
  set cells [dict create]
  set index 0
  foreach path $paths {
    set previous ""
    set previous_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { [get_property $pin is_port] } {
        set previous ""
        continue
      }
      set pin_name [get_full_name $pin]
      set name [get_full_name [get_property $pin instance]]
      if { [get_property $pin direction] eq "output" && ![dict exists $rejected $name]
           && [eligible $name] ne "" } {
        set from ""
        set delay ""
        if { $previous ne "" && [lindex $previous 1] eq $name } {
          set from [lindex $previous 0]
          set delay [expr { $arrival - $previous_arrival }]
        }
        dict lappend cells $name [list $index $from $pin_name $delay]
      }
      set previous [list $pin_name $name]
      set previous_arrival $arrival
    }
    incr index
  }
  return $cells
}

# ------------------------------------------------------------------------------
# Reverts
# ------------------------------------------------------------------------------
# Batch cells on the given paths, or in the fan-in of their pins where none
# lies on them, since the timer merges slews at each pin
proc ::carillon_slvt::batch_cells_on { paths batch } {
  set found [dict create]
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } { continue }
      lappend pins $pin
      set name [get_full_name [get_property $pin instance]]
      if { [dict exists $batch $name] } { dict set found $name 1 }
    }
  }
  foreach levels { 1 2 3 } {
    if { [dict size $found] > 0 || [llength $pins] == 0 } { break }
    foreach inst [get_fanin -to $pins -only_cells -levels $levels] {
      set name [get_full_name $inst]
      if { [dict exists $batch $name] } { dict set found $name 1 }
    }
  }
  return [dict keys $found]
}

# Drivers of the pins that break a slew, capacitance or fanout limit
proc ::carillon_slvt::batch_cells_on_limits { batch } {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set found [dict create]
  foreach line [split $text \n] {
    set pin [get_pins -quiet [lindex $line 0]]
    if { [llength $pin] != 1 } { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_property $driver instance]]
      if { [dict exists $batch $name] } { dict set found $name 1 }
    }
  }
  return [dict keys $found]
}

proc ::carillon_slvt::worse { now then } {
  foreach a $now b $then {
    if { $a > $b } { return 1 }
  }
  return 0
}

# Hold at each corner must stay at its floor and no limit may break anew.
# Returns the batch left after the cells given back for them.
proc ::carillon_slvt::guard_batch { batch hold_floor limits_before } {
  for { set pass 0 } { $pass < 6 && [dict size $batch] > 0 } { incr pass } {
    set back {}
    dict for { corner floor } $hold_floor {
      if { [worst_slack -min -corner $corner] >= $floor } { continue }
      set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max [expr { $floor - 1e-3 }]]
      lappend back {*}[batch_cells_on $paths $batch]
    }
    if { [worse [limit_figures] $limits_before] } {
      lappend back {*}[batch_cells_on_limits $batch]
    }
    if { [llength $back] == 0 } { break }
    set back [lsort -unique $back]
    swap $back lvt
    foreach name $back { dict unset batch $name }
  }

  # A failure that the batch did not cause, or that its reverts did not cure
  set failed [worse [limit_figures] $limits_before]
  dict for { corner floor } $hold_floor {
    if { [worst_slack -min -corner $corner] < $floor } { set failed 1 }
  }
  if { $failed } {
    swap [dict keys $batch] lvt
    return [dict create]
  }
  return $batch
}

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------
proc ::carillon_slvt_swap { setup_target max_share report_file } {
  set start [clock milliseconds]

  # Arguments, and the optional globals ::carillon_slvt_hold_guard (ps),
  # ::carillon_slvt_batch (cells) and ::carillon_slvt_rounds
  if { ![string is double -strict $setup_target] } {
    utl::error FLW 980 "SLVT swaps: setup target '$setup_target' is not a number (ps)"
  }
  if { ![string is double -strict $max_share] || $max_share <= 0 || $max_share > 0.25 } {
    utl::error FLW 980 "SLVT swaps: share '$max_share' is not a fraction above 0 and at most the limit of 0.25"
  }
  if { $report_file eq "" || ![file isdirectory [file dirname [file normalize $report_file]]] } {
    utl::error FLW 980 "SLVT swaps: no folder for the report '$report_file'"
  }
  set hold_guard 0.0
  if { [info exists ::carillon_slvt_hold_guard] } { set hold_guard $::carillon_slvt_hold_guard }
  set batch_size 1000
  if { [info exists ::carillon_slvt_batch] } { set batch_size $::carillon_slvt_batch }
  set rounds 20
  if { [info exists ::carillon_slvt_rounds] } { set rounds $::carillon_slvt_rounds }
  if { ![string is double -strict $hold_guard] || ![string is integer -strict $batch_size] || $batch_size < 1
       || ![string is integer -strict $rounds] || $rounds < 1 } {
    utl::error FLW 980 "SLVT swaps: hold guard '$hold_guard', batch '$batch_size' or rounds '$rounds' is not valid"
  }

  # Design, corners, libraries and constraints
  if { [ord::get_db_block] eq "NULL" } { utl::error FLW 981 "SLVT swaps: no design is loaded" }
  foreach corner { slow fast } {
    if { [sta::find_corner $corner] eq "NULL" } { utl::error FLW 981 "SLVT swaps: no corner named $corner" }
  }
  set files {}
  foreach library [get_libs *] { lappend files [file tail [get_property $library filename]] }
  foreach vt { LVT SLVT } {
    foreach kit { SS FF } {
      if { [lsearch -regexp $files "_${vt}_${kit}_"] < 0 } {
        utl::error FLW 981 "SLVT swaps: no $vt Liberty at $kit is loaded"
      }
    }
  }
  if { [llength [all_clocks]] == 0 } { utl::error FLW 981 "SLVT swaps: no clock is defined" }

  # Leakage is taken at TT where a corner named typical is loaded, else at SS.
  if { [sta::find_corner typical] ne "NULL" && [lsearch -regexp $files {_SLVT_TT_}] >= 0 } {
    set power_corner typical
    set kit TT
  } else {
    set power_corner slow
    set kit SS
  }
  lassign [::carillon_slvt::liberty_leakage $kit] leakage_files leakage
  if { [dict size $leakage] == 0 } { utl::error FLW 982 "SLVT swaps: no cell leakage in the $kit Liberty" }
  set ::carillon_slvt::leakage $leakage
  set ::carillon_slvt::twins [dict create]
  set ::carillon_slvt::eligibility [dict create]
  set ::carillon_slvt::original [dict create]

  set corners {}
  foreach corner [sta::corners] { lappend corners [get_name $corner] }

  # Before
  set before [::carillon_slvt::setup_figures $setup_target]
  set hold_before [::carillon_slvt::hold_figures $corners]
  set hold_floor [dict create]
  dict for { corner slack } $hold_before {
    dict set hold_floor $corner [expr { min($slack, $hold_guard) }]
  }
  set limits_before [::carillon_slvt::limit_figures]
  lassign [::carillon_slvt::cell_counts] cells slvt_before
  set slvt_room [expr { int(floor($max_share * $cells)) - $slvt_before }]
  set leakage_before [::carillon_slvt::cell_leakage $power_corner]
  utl::info FLW 983 [format "SLVT swaps: %d endpoints below %.1f ps, WNS %.1f ps, SLVT %d of %d cells, room for %d" \
    [dict get $before failing] $setup_target [dict get $before wns] $slvt_before $cells $slvt_room]

  # ----------------------------------------------------------------------------
  # Rounds
  # ----------------------------------------------------------------------------
  # Each round times the failing endpoints' worst paths, tries every LVT cell
  # on them as its twin at once to learn each arc's gain, and takes the cells
  # of the best gain per leakage added until each path's shortfall is covered.
  # A cell on several failing paths is credited for each, up to that path's
  # shortfall.
  set now $before
  set rejected [dict create]
  set swapped {}
  set rows {}
  set stop "round limit of $rounds"
  for { set round 1 } { $round <= $rounds } { incr round } {
    set paths [dict get $now paths]
    if { [llength $paths] == 0 } {
      set stop "no endpoint below the target"
      break
    }
    if { $slvt_room <= 0 } {
      set stop "SLVT share at its limit"
      break
    }
    set shortfall {}
    foreach path $paths {
      lappend shortfall [expr { $setup_target - [get_property $path slack] }]
    }
    set arcs [::carillon_slvt::collect $paths $rejected]
    set names [dict keys $arcs]

    # Arc delays with each candidate as it is and as its twin
    set delay_lvt [dict create]
    dict for { name list } $arcs {
      foreach arc $list {
        set key [lrange $arc 1 2]
        if { ![dict exists $delay_lvt $key] } { dict set delay_lvt $key [::carillon_slvt::arc_delay {*}$key] }
      }
    }
    ::carillon_slvt::swap $names slvt
    set delay_slvt [dict create]
    foreach key [dict keys $delay_lvt] {
      dict set delay_slvt $key [::carillon_slvt::arc_delay {*}$key]
    }
    ::carillon_slvt::swap $names lvt

    # Gain (ps on each path), credit and leakage added (nW)
    set ranked {}
    set gains [dict create]
    dict for { name list } $arcs {
      set master [get_property [get_cells $name] ref_name]
      set twin [::carillon_slvt::twin_of $master]
      set added [expr { max(1e-3, ([dict get $leakage $twin] - [dict get $leakage $master]) / 1000.0) }]
      set credit 0.0
      set path_gains {}
      foreach arc $list {
        lassign $arc index from to delay
        set lvt [dict get $delay_lvt [list $from $to]]
        set gain [expr { $lvt - [dict get $delay_slvt [list $from $to]] }]
        if { $delay ne "" && $lvt > 0 } { set gain [expr { $gain * $delay / $lvt }] }
        set gain [expr { max(0.0, $gain) }]
        lappend path_gains $index $gain
        set credit [expr { $credit + min($gain, [lindex $shortfall $index]) }]
      }
      if { $credit <= 0 } { continue }
      dict set gains $name $path_gains
      lappend ranked [list $name $master $twin $credit $added [expr { $credit / $added }]]
    }
    set ranked [lsort -real -decreasing -index 5 $ranked]

    # Cells taken while a path that they lie on still falls short
    set selected {}
    set share_bound 0
    foreach entry $ranked {
      set name [lindex $entry 0]
      set useful 0.0
      foreach { index gain } [dict get $gains $name] {
        set useful [expr { $useful + min($gain, max(0.0, [lindex $shortfall $index])) }]
      }
      if { $useful < 0.05 } { continue }
      if { [llength $selected] >= $slvt_room } {
        set share_bound 1
        break
      }
      lappend selected $entry
      foreach { index gain } [dict get $gains $name] {
        lset shortfall $index [expr { [lindex $shortfall $index] - $gain }]
      }
    }
    if { [llength $selected] == 0 } {
      set stop "no candidate gains on a failing path"
      break
    }

    # Batches in rank order, each kept only if setup improves, hold stays at
    # its floor and no limit breaks anew
    set kept_round 0
    set held_back 0
    set dropped 0
    for { set first 0 } { $first < [llength $selected] } { incr first $batch_size } {
      set entries [lrange $selected $first [expr { $first + $batch_size - 1 }]]
      set batch [dict create]
      foreach entry $entries { dict set batch [lindex $entry 0] $entry }
      ::carillon_slvt::swap [dict keys $batch] slvt
      set guarded [::carillon_slvt::guard_batch $batch $hold_floor $limits_before]
      foreach name [dict keys $batch] {
        if { ![dict exists $guarded $name] } {
          dict set rejected $name 1
          incr held_back
        }
      }
      set batch $guarded
      if { [dict size $batch] == 0 } { continue }
      set next [::carillon_slvt::setup_figures $setup_target]
      set wns_change [expr { [dict get $next wns] - [dict get $now wns] }]
      set below_change [expr { [dict get $next below] - [dict get $now below] }]
      if { ($wns_change > 0.01 && $below_change > -0.01) || ($below_change > 0.01 && $wns_change > -0.01) } {
        set now $next
        dict for { name entry } $batch { lappend swapped $entry }
        incr kept_round [dict size $batch]
        incr slvt_room -[dict size $batch]
      } else {
        ::carillon_slvt::swap [dict keys $batch] lvt
        foreach name [dict keys $batch] { dict set rejected $name 1 }
        incr dropped [dict size $batch]
      }
    }
    set now [::carillon_slvt::setup_figures $setup_target]
    lappend rows [list $round [llength $paths] [llength $names] [llength $selected] $kept_round $held_back $dropped \
                    [dict get $now wns] [dict get $now below] [expr { 100.0 * ($slvt_before + [llength $swapped]) / $cells }]]
    utl::info FLW 984 [format "SLVT swaps: round %d, %d failing paths, %d candidates, %d taken, %d kept, WNS %.1f ps" \
      $round [llength $paths] [llength $names] [llength $selected] $kept_round [dict get $now wns]]
    if { $kept_round == 0 } {
      set stop "a round that kept no swap"
      break
    }
    if { $share_bound } {
      set stop "SLVT share at its limit"
      break
    }
  }
  if { $round > $rounds && [llength [dict get $now paths]] == 0 } { set stop "no endpoint below the target" }

  # ----------------------------------------------------------------------------
  # Report
  # ----------------------------------------------------------------------------
  set after $now
  set hold_after [::carillon_slvt::hold_figures $corners]
  set limits_after [::carillon_slvt::limit_figures]
  lassign [::carillon_slvt::cell_counts] cells slvt_after
  set leakage_after [::carillon_slvt::cell_leakage $power_corner]
  set added 0.0
  foreach entry $swapped { set added [expr { $added + [lindex $entry 4] }] }
  set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]

  set report [open $report_file w]
  puts $report "SLVT swaps at the slow corner, setup target [format %.1f $setup_target] ps, largest share [format %.2f%% [expr { 100.0 * $max_share }]]"
  puts $report "Leakage from the Liberty files at $kit ([llength $leakage_files] files) and the power report at corner $power_corner"
  puts $report "Standard cells leave out TAPCELL, FILLER and DECAP cells; ties count"
  puts $report "Hold floors (ps): [join [lmap { corner floor } $hold_floor { format "%s %.1f" $corner $floor }] {, }]"
  puts $report "Stopped at: $stop, after [format %.1f $seconds] s"
  puts $report ""
  puts $report [format "%-34s %12s %12s" "" before after]
  puts $report [format "%-34s %12.1f %12.1f" "setup WNS at SS (ps)" [dict get $before wns] [dict get $after wns]]
  puts $report [format "%-34s %12.1f %12.1f" "setup TNS at SS (ps)" [dict get $before tns] [dict get $after tns]]
  puts $report [format "%-34s %12d %12d" "endpoints below the target" [dict get $before failing] [dict get $after failing]]
  puts $report [format "%-34s %12.1f %12.1f" "total shortfall to the target (ps)" [dict get $before below] [dict get $after below]]
  foreach corner $corners {
    puts $report [format "%-34s %12.1f %12.1f" "hold WNS at $corner (ps)" [dict get $hold_before $corner] [dict get $hold_after $corner]]
  }
  puts $report [format "%-34s %12s %12s" "slew, capacitance, fanout violations" [join $limits_before /] [join $limits_after /]]
  puts $report [format "%-34s %12d %12d" "standard cells" $cells $cells]
  puts $report [format "%-34s %12d %12d" "SLVT cells" $slvt_before $slvt_after]
  puts $report [format "%-34s %11.2f%% %11.2f%%" "SLVT share" [expr { 100.0 * $slvt_before / $cells }] [expr { 100.0 * $slvt_after / $cells }]]
  puts $report [format "%-34s %12.2f %12.2f" "standard-cell leakage at $power_corner (uW)" [expr { 1e6 * $leakage_before }] [expr { 1e6 * $leakage_after }]]
  puts $report ""
  puts $report [format "swaps %d, leakage added %.2f uW at %s by Liberty" [llength $swapped] [expr { $added / 1000.0 }] $kit]
  puts $report ""
  puts $report "rounds"
  puts $report [format "  %5s %8s %10s %7s %6s %10s %8s %8s %12s %7s" round failing candidates taken kept "held back" dropped WNS shortfall share]
  foreach row $rows {
    puts $report [format "  %5d %8d %10d %7d %6d %10d %8d %8.1f %12.1f %6.2f%%" {*}$row]
  }
  puts $report ""
  puts $report "first 30 swaps, in the order taken (gain: credited ps over the failing paths; leakage: nW added at $kit)"
  puts $report [format "  %4s  %-60s %-24s %-24s %8s %9s %8s" rank cell from to gain leakage ratio]
  set rank 0
  foreach entry [lrange $swapped 0 29] {
    lassign $entry name master twin credit leak ratio
    puts $report [format "  %4d  %-60s %-24s %-24s %8.2f %9.3f %8.3f" [incr rank] $name $master $twin $credit $leak $ratio]
  }
  close $report

  utl::info FLW 985 [format "SLVT swaps: %d cells, WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps, share %.2f%% -> %.2f%%, %.1f s" \
    [llength $swapped] [dict get $before wns] [dict get $after wns] [dict get $before tns] [dict get $after tns] \
    [expr { 100.0 * $slvt_before / $cells }] [expr { 100.0 * $slvt_after / $cells }] $seconds]
  return [llength $swapped]
}
