# ==============================================================================
# clock_tree_report.tcl: worst paths, gates and sinks of clk
# ==============================================================================
# Reads TREE_ODB at one corner (TREE_CORNER, SS or FF) with the parasitics of
# TREE_PARASITICS (placement, global_routing or a SPEF file) and the
# constraints of TREE_SDC, and writes TREE_REPORT.

set_thread_count $::env(NUM_CORES)
set corner $::env(TREE_CORNER)

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------
# One corner a session, so that early and late arrivals are both that
# corner's.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt { LVT SLVT } {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if { ![string match *FAKE* $lib] } { read_liberty $lib }
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(TREE_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set parasitics $::env(TREE_PARASITICS)
if { $parasitics eq "placement" || $parasitics eq "global_routing" } {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(TREE_REPORT) w]

# ------------------------------------------------------------------------------
# Clock places
# ------------------------------------------------------------------------------
# The first clock gate above a clock pin, walking up through whatever drives
# each net, and the unit of an instance name
proc source_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return ""
}

proc gate_above { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } { set net [[$inst findITerm clk] getNet] }
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set source [source_inst $net]
    if { $source eq "" } { return "" }
    if { [string match ICG* [[$source getMaster] getName]] } { return [$source getName] }
    set input [$source findITerm A]
    if { $input eq "NULL" } { return "" }
    set net [$input getNet]
  }
  return ""
}

proc unit_of { name } {
  set name [string map {\\ ""} $name]
  set parts [split $name .]
  set unit {}
  foreach part [lrange $parts 0 end-1] {
    if { [string match u_cg* $part] || [string match u_icg* $part] } { break }
    lappend unit [regsub {\[[0-9]+\]} $part {[*]}]
    if { [string match u_* $part] } { break }
  }
  if { [llength $unit] == 0 } { return top }
  return [join $unit .]
}

# Gates by plain instance name, without the escapes of the database
set ::gate_by_name [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]] } { continue }
  dict set ::gate_by_name [string map {\\ ""} [$inst getName]] [gate_above $inst]
}
proc gate_of { name } {
  if { ![dict exists $::gate_by_name $name] } { return "?" }
  set gate [dict get $::gate_by_name $name]
  if { $gate eq "" } { return free }
  return [string map {\\ ""} $gate]
}

proc late { pin } { return [get_property $pin arrival_max_rise] }
proc early { pin } { return [get_property $pin arrival_min_rise] }

proc mean { values } {
  if { [llength $values] == 0 } { return 0.0 }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# ------------------------------------------------------------------------------
# Ten worst setup paths
# ------------------------------------------------------------------------------
# Launch and capture latencies come from the path report, with the capture
# side net of the pessimism that is given back.
set path_file $::env(TREE_REPORT).paths
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  -format full -digits 2 > $path_file

set paths {}
set stream [open $path_file]
set side launch
while { [gets $stream line] >= 0 } {
  if { [regexp {^Startpoint: (\S+)} $line -> start] } {
    set side launch
    set launch 0.0
    set capture 0.0
    set crpr 0.0
  }
  regexp {^Endpoint: (\S+)} $line -> end
  if { [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value] } {
    if { $side eq "launch" } {
      set launch $value
      set side capture
    } else {
      set capture $value
    }
  }
  regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> crpr
  if { [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] } {
    lappend paths [list $start $end $slack $launch [expr { $capture + $crpr }] $crpr]
  }
}
close $stream

# Clock nets above an instance, its own first, and the place where two
# instances' clocks part: the late arrival at the driver of the last net
# that they share
proc nets_above { inst } {
  set nets {}
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" } { set clock [$inst findITerm clk] }
  set net [$clock getNet]
  while { $net ne "NULL" } {
    lappend nets $net
    if { [llength [$net getBTerms]] > 0 } { break }
    set source [source_inst $net]
    if { $source eq "" } { break }
    set input [$source findITerm A]
    if { $input eq "NULL" } { set input [$source findITerm CLK] }
    if { $input eq "NULL" } { break }
    set net [$input getNet]
  }
  return $nets
}

proc fork_arrival { first second } {
  set above [nets_above $second]
  foreach net [nets_above $first] {
    if { [lsearch -exact $above $net] < 0 } { continue }
    set source [source_inst $net]
    if { $source eq "" } { return 0.0 }
    set output [lindex [lmap iterm [$source getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
    return [get_property [get_pins "[$source getName]/[[$output getMTerm] getName]"] arrival_max_rise]
  }
  return 0.0
}

proc escaped { name } { return [string map {[ \\[ ] \\]} $name] }

puts $report "Ten worst setup paths of clk at $corner (ps)"
puts $report "Capture is the early latency with the pessimism given back, late the launch less it,"
puts $report "skew the late latencies' difference and fork the late arrival where the two clocks part."
puts $report [format "%-3s %7s %7s %7s %6s %6s %7s %6s  %-48s %-48s %s" \
  # slack launch capture late crpr skew fork start end gates]
set rank 0
foreach item $paths {
  lassign $item start end slack launch capture crpr
  incr rank
  set gates "[gate_of $start] / [gate_of $end]"
  set start_inst [$block findInst [escaped $start]]
  set end_inst   [$block findInst [escaped $end]]
  set skew 0.0
  set fork 0.0
  if { $start_inst ne "NULL" && $end_inst ne "NULL" } {
    set skew [expr { $launch - [late [get_pins -of_objects [get_cells [escaped $end]] -filter "is_clock"]] }]
    set fork [fork_arrival $start_inst $end_inst]
  }
  puts $report [format "%-3d %7.1f %7.1f %7.1f %6.1f %6.1f %7.1f %6.1f  %-48s %-48s %s" $rank $slack $launch \
    $capture [expr { $launch - $capture }] $crpr $skew $fork $start $end $gates]
}
puts $report ""

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
set registers {}
set macros {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list $pin $inst]
  } else {
    lappend registers [list $pin $inst]
  }
}

proc sink_row { label late_list early_list } {
  if { [llength $late_list] == 0 } { return "" }
  set least [tcl::mathfunc::min {*}$late_list]
  set most  [tcl::mathfunc::max {*}$late_list]
  return [format "%-22s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $label [llength $late_list] $least \
    [mean $late_list] $most [expr { $most - $least }] [mean $early_list]]
}

set gate_sinks [dict create]
set all_late {}
set all_early {}
set free_late {}
set free_early {}
set gated_late {}
set gated_early {}
set places {}
foreach item $registers {
  lassign $item pin inst
  set gate [gate_above $inst]
  set l [late $pin]
  set e [early $pin]
  lappend all_late $l
  lappend all_early $e
  if { $gate eq "" } {
    lappend free_late $l
    lappend free_early $e
  } else {
    lappend gated_late $l
    lappend gated_early $e
    dict lappend gate_sinks $gate [list $inst $l $e]
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  lappend places [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $l]
}

puts $report "Clock arrival at the sinks of clk at $corner, rising edge (ps)"
puts $report [format "%-22s %7s %8s %8s %8s %8s %8s" sinks count min "mean" max spread "early"]
puts $report [sink_row registers $all_late $all_early]
puts $report [sink_row "behind gates" $gated_late $gated_early]
puts $report [sink_row "free" $free_late $free_early]
set macro_late {}
set macro_early {}
foreach item $macros {
  lappend macro_late [late [lindex $item 0]]
  lappend macro_early [early [lindex $item 0]]
}
puts $report [sink_row "SRAM clock pins" $macro_late $macro_early]
puts $report ""

# Each SRAM against the registers within 20 um of its clock pin, as
# post_cts.tcl aims
puts $report "SRAM clock pins against the registers within 20 um (late, ps)"
puts $report [format "%-44s %8s %9s %8s %8s" sram pin registers "mean" ahead]
set leads {}
foreach item $macros {
  lassign $item pin inst
  lassign [[$inst findITerm clk] getAvgXY] found mx my
  set mx [expr { $mx / double($dbu) }]
  set my [expr { $my / double($dbu) }]
  set near {}
  foreach place $places {
    lassign $place x y l
    if { abs($x - $mx) + abs($y - $my) <= 20.0 } { lappend near $l }
  }
  set lead [expr { [mean $near] - [late $pin] }]
  lappend leads $lead
  puts $report [format "%-44s %8.1f %9d %8.1f %8.1f" [$inst getName] [late $pin] [llength $near] [mean $near] $lead]
}
puts $report [format "%-44s %8s %9s %8s %8.1f" "mean lead" "" "" "" [mean $leads]]
puts $report [format "%-44s %8s %9s %8s %8.1f" "lead on the mean register" "" "" "" \
  [expr { [mean $all_late] - [mean $macro_late] }]]
puts $report ""

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# The branch is the time from the gate's clock pin to its registers. Gates
# are listed by unit, with the registers behind each.
puts $report "Clock gates of clk at $corner (ps, um)"
puts $report [format "%-56s %-26s %5s %8s %8s %8s %8s %7s" gate unit regs "gate" "mean" spread branch reach]
set by_unit [dict create]
set gate_rows {}
foreach gate [lsort [dict keys $gate_sinks]] {
  set inst [$block findInst $gate]
  set clock_pin [get_pins "$gate/CLK"]
  set gate_arrival [late $clock_pin]
  set lates [lmap sink [dict get $gate_sinks $gate] { lindex $sink 1 }]
  set least [tcl::mathfunc::min {*}$lates]
  set most  [tcl::mathfunc::max {*}$lates]
  lassign [[$inst findITerm CLK] getAvgXY] found gx gy
  set reach 0.0
  foreach sink [dict get $gate_sinks $gate] {
    lassign [[[lindex $sink 0] findITerm CLK] getAvgXY] found x y
    set reach [expr { max($reach, (abs($x - $gx) + abs($y - $gy)) / double($dbu)) }]
  }
  set unit [unit_of $gate]
  set count [llength $lates]
  dict lappend by_unit $unit $count
  lappend gate_rows [list $gate $unit $count $gate_arrival [mean $lates] [expr { $most - $least }] \
    [expr { [mean $lates] - $gate_arrival }] $reach]
  puts $report [format "%-56s %-26s %5d %8.1f %8.1f %8.1f %8.1f %7.1f" $gate $unit $count $gate_arrival \
    [mean $lates] [expr { $most - $least }] [expr { [mean $lates] - $gate_arrival }] $reach]
}
puts $report ""

puts $report "Registers a clock gate by unit"
puts $report [format "%-28s %6s %6s %6s %6s %6s %7s" unit gates min "mean" max "over 32" registers]
set over 0
foreach unit [lsort [dict keys $by_unit]] {
  set counts [dict get $by_unit $unit]
  set large [llength [lsearch -all -integer -inline -not -exact [lmap c $counts { expr { $c > 32 } }] 0]]
  incr over $large
  puts $report [format "%-28s %6d %6d %6.1f %6d %6d %7d" $unit [llength $counts] \
    [tcl::mathfunc::min {*}$counts] [mean $counts] [tcl::mathfunc::max {*}$counts] $large \
    [tcl::mathop::+ {*}$counts]]
}
set counts [lmap row $gate_rows { lindex $row 2 }]
puts $report [format "%-28s %6d %6d %6.1f %6d %6d %7d" all [llength $counts] \
  [tcl::mathfunc::min {*}$counts] [mean $counts] [tcl::mathfunc::max {*}$counts] $over \
  [tcl::mathop::+ {*}$counts]]
puts $report ""

# ------------------------------------------------------------------------------
# Skew
# ------------------------------------------------------------------------------
close $report
report_clock_skew -clock clk >> $::env(TREE_REPORT)
report_clock_latency >> $::env(TREE_REPORT)
