# ==============================================================================
# scan_hold_report.tcl: hold buffers and clock skew on scan hops
# ==============================================================================
# scripts/scan_hold_report.py runs this session, with the layout, parasitics,
# constraints and output folder named in the environment, and reads its tables.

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
set def_file     [need_file [setting SCAN_HOLD_DEF]]
set spef_file    [need_file [setting SCAN_HOLD_SPEF]]
set sdc_file     [need_file [setting SCAN_HOLD_SDC]]
set out_dir      [setting SCAN_HOLD_OUT]
set corner       [setting SCAN_HOLD_CORNER FF]
set macros       {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
file mkdir $out_dir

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

# The kit holds two SIMPLE releases, so each library is named by its date.
set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set stem $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib
    read_liberty [need_file [lindex [glob -nocomplain $stem $stem.gz] 0]]
  }
}
foreach macro $macros {
  read_liberty [need_file $lib_dir/$macro.lib]
}

read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The parasitics are read ahead of the constraints, because the port delays
# count from the mean clock arrival, which the constraints measure.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------
# Repair also splits nets with pairs of inverters, so walks pass through both.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Instance names as the timer prints them, without DEF escapes
proc name_of {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Source of a net behind any repeaters: "instance/pin", "port:name" or "none",
# with the repeaters passed, nearest the source first
proc trace_back {net} {
  set passed {}
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      foreach bterm [$net getBTerms] { return [list "port:[string map {\\ {}} [$bterm getName]]" $passed] }
      return [list none $passed]
    }
    set inst [$source getInst]
    if {![is_repeater $inst]} {
      return [list "[name_of $inst]/[[$source getMTerm] getName]" $passed]
    }
    set passed [linsert $passed 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
}

# Loads of a net beyond any repeaters: "instance/pin" or "port:name"
proc trace_forward {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend loads {*}[trace_forward [[$inst findITerm Y] getNet]]
    } else {
      lappend loads "[name_of $inst]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] { lappend loads "port:[string map {\\ {}} [$bterm getName]]" }
  return $loads
}

# Clock gate above a leaf buffer, or "root" when the tree reaches the port
proc clock_gate {inst} {
  while {[is_repeater $inst]} {
    set source [driver [[$inst findITerm A] getNet]]
    if {$source eq ""} { return root }
    set inst [$source getInst]
  }
  return [name_of $inst]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# ------------------------------------------------------------------------------
# Cells by master
# ------------------------------------------------------------------------------
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set table [open $out_dir/cells.tsv w]
puts $table "master\ttype\tcount\tarea_um2"
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $table [join [list $name [$master getType] $count [format %.6f $area]] \t]
}
close $table

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
# Repair names every buffer it inserts for hold holdN. Each one is sorted by
# what lies behind it and what it finally drives.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [name_of $inst] $inst }
}

proc scan_pin {load pin} {
  set name [file dirname $load]
  return [expr {[file tail $load] eq $pin && [dict exists $::scan_flops $name]}]
}

set table [open $out_dir/buffers.tsv w]
puts $table "buffer\tmaster\tclass\tsource\tloads"
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set source [lindex [trace_back [[$inst findITerm A] getNet]] 0]
  set loads  [lsort -unique [trace_forward [[$inst findITerm Y] getNet]]]
  set scan 0
  set other 0
  foreach load $loads {
    if {[scan_pin $load SI] || [string match port:scan_out* $load]} { incr scan } else { incr other }
  }
  if {$scan && $other} {
    set class shared
  } elseif {$other} {
    set class functional
  } elseif {[scan_pin $source QN] && [lsearch -glob $loads port:*] < 0} {
    set class hop
  } else {
    set class scan_port
  }
  puts $table [join [list [name_of $inst] [[$inst getMaster] getName] $class $source [join $loads " "]] \t]
}
close $table

# ------------------------------------------------------------------------------
# Scan hops
# ------------------------------------------------------------------------------
# One row per scan flip-flop, for the hop that ends at its SI pin. Clock
# arrivals are early and late, with the sign-off derates in the constraints.
set si_pins {}
dict for {name inst} $scan_flops { lappend si_pins [sta::find_pin $name/SI] }
# Path ends last only until the next search, so their figures are copied out
# at once.
set ends {}
foreach end [find_timing_paths -path_delay min -to $si_pins -group_path_count [expr {2 * [llength $si_pins]}] \
               -endpoint_path_count 1] {
  dict set ends [get_full_name [$end pin]] [list [expr {[$end end_transition] eq "^" ? "rise" : "fall"}] \
    [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps [$end margin]] [ps [$end slack]]]
}

proc arrival {pin side edge} {
  return [format %.3f [get_property $pin arrival_${side}_$edge]]
}

proc slew {pin side edge} {
  return [format %.3f [get_property $pin slew_${side}_$edge]]
}

set table [open $out_dir/hops.tsv w]
puts $table [join {capture capture_master source launch launch_master repeaters hold_buffers hold_masters distance_um
                   launch_leaf capture_leaf launch_gate capture_gate launch_early launch_late capture_early
                   capture_late source_arrival arrival required margin slack transition clock_slew
                   data_slew} \t]
dict for {name inst} $scan_flops {
  lassign [trace_back [[$inst findITerm SI] getNet]] source passed
  set launch ""
  set launch_master ""
  set distance ""
  set launch_leaf ""
  set launch_gate ""
  set times {"" ""}
  if {[scan_pin $source QN]} {
    set launch [file dirname $source]
    set launch_inst [dict get $scan_flops $launch]
    set launch_master [[$launch_inst getMaster] getName]
    lassign [centre $launch_inst] x0 y0
    lassign [centre $inst] x1 y1
    set distance [format %.2f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set leaf [[driver [[$launch_inst findITerm CLK] getNet]] getInst]
    set launch_leaf [name_of $leaf]
    set launch_gate [clock_gate $leaf]
    set clock_pin [sta::find_pin $launch/CLK]
    set times [list [arrival $clock_pin min rise] [arrival $clock_pin max rise]]
  }
  set leaf [[driver [[$inst findITerm CLK] getNet]] getInst]
  set clock_pin [sta::find_pin $name/CLK]

  set hold_masters {}
  set inverters 0
  foreach repeater $passed {
    if {[is_hold_buffer $repeater]} { lappend hold_masters [[$repeater getMaster] getName] }
    if {[string match *INV* [[$repeater getMaster] getName]]} { incr inverters }
  }

  if {![dict exists $ends $name/SI]} {
    puts "ERROR: no hold check at $name/SI"
    exit 1
  }
  lassign [dict get $ends $name/SI] edge data_arrival required margin slack
  set source_arrival ""
  if {![string match port:* $source] && $source ne "none"} {
    set source_edge $edge
    if {$inverters % 2} { set source_edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
    set source_arrival [arrival [sta::find_pin $source] min $source_edge]
  }
  set row [list $name [[$inst getMaster] getName] $source $launch $launch_master [llength $passed] \
             [llength $hold_masters] [join $hold_masters ,] $distance $launch_leaf [name_of $leaf] \
             $launch_gate [clock_gate $leaf] {*}$times [arrival $clock_pin min rise] \
             [arrival $clock_pin max rise] $source_arrival $data_arrival $required $margin $slack $edge \
             [slew $clock_pin max rise] [slew [sta::find_pin $name/SI] min $edge]]
  puts $table [join $row \t]
}
close $table

# ------------------------------------------------------------------------------
# Clock arrivals without the derates
# ------------------------------------------------------------------------------
# Early and late arrivals differ even without derates, because the timer takes
# the smallest pin capacitances of the library's ranges early and the largest
# late. This pass separates that part from the derates' own.
unset_timing_derate
set ends {}
foreach end [find_timing_paths -path_delay min -to $si_pins -group_path_count [expr {2 * [llength $si_pins]}] \
               -endpoint_path_count 1] {
  dict set ends [get_full_name [$end pin]] [list [ps [$end data_required_time]] [ps [$end margin]]]
}

set table [open $out_dir/underated.tsv w]
puts $table [join {capture launch_early launch_late capture_early capture_late required margin} \t]
dict for {name inst} $scan_flops {
  lassign [trace_back [[$inst findITerm SI] getNet]] source passed
  if {![scan_pin $source QN]} continue
  set launch_pin  [sta::find_pin [file dirname $source]/CLK]
  set capture_pin [sta::find_pin $name/CLK]
  puts $table [join [list $name [arrival $launch_pin min rise] [arrival $launch_pin max rise] \
                       [arrival $capture_pin min rise] [arrival $capture_pin max rise] \
                       {*}[dict get $ends $name/SI]] \t]
}
close $table

puts "SCAN HOLD TABLES [llength $si_pins] hops, corner $corner, in $out_dir"
