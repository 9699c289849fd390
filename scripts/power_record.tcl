# ==============================================================================
# power_record.tcl: cell roles and power at one corner
# ==============================================================================
# scripts/power_record.py runs this session once for each corner, with the
# layout, parasitics, libraries, activity and output named in the environment.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
  return [string trim $::env($name)]
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "ERROR: missing file $path"
    exit 2
  }
  return $path
}

set platform_dir  [setting PLATFORM_DIR]
set def_file      [need_file [setting RECORD_DEF]]
set spef_file     [need_file [setting RECORD_SPEF]]
set ports_file    [need_file [setting RECORD_PORTS]]
set activity_file [need_file [setting RECORD_ACTIVITY]]
set corner        [setting RECORD_CORNER]
set clock_ports   [setting RECORD_CLOCKS]
set out_file      [setting RECORD_OUT]
set macros        {fakeram_256x64 fakeram_256x128 fakeram7_256x32}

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

suppress_message STA 1212
foreach lib [split [setting RECORD_LIBS]] {
  if {$lib ne ""} { read_liberty [need_file $lib] }
}

read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Parasitics, port loads and activity
# ------------------------------------------------------------------------------
# Only the ports' drivers and loads come from the constraints. With the clocks
# defined, the timer would run every clock net at the constraint's rate, where
# the workload gates or stops some of them.
read_spef $spef_file
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file

# The activity file sets one array entry a line, keyed by the pin's name with
# its divider written as a dot, in toggles a second and the share of time high.
namespace eval ::so {}
set source [open $activity_file]
set entries 0
while {[gets $source line] >= 0} {
  if {![string match "set *" $line]} break
  eval $line
  incr entries
}
close $source
if {$entries == 0} {
  puts "ERROR: $activity_file sets no activity"
  exit 2
}

proc activity_key {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set annotated 0
set pins 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set key [activity_key $pin]
    if {[info exists ::so::activity($key)]} {
      sta::set_power_pin_activity $pin {*}$::so::activity($key)
      incr annotated
    }
  }
}
foreach port [get_ports *] {
  set key [activity_key $port]
  if {[get_property $port direction] eq "input" && [info exists ::so::activity($key)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($key)
  }
}

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc plain {name} {
  string map {\\ {}} $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [plain [$inst getName]] 1 }
}

# Clock tree: buffers and inverters, and the clock gates, from each clock port
# down to the register and SRAM clock pins.
set role {}
set tree_clock {}
set sinks {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "ERROR: no clock port $port"
    exit 2
  }
  set waiting [list [$bterm getNet]]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [plain [$inst getName]]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set role $name gate
      } elseif {[is_repeater $inst]} {
        dict set role $name buffer
      } else {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
          set kind sram
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
          set kind register
        } else {
          set kind other
        }
        dict lappend sinks $port $kind
        continue
      }
      dict set tree_clock $name $port
      set next [output_net $inst]
      if {$next ne "NULL"} { lappend waiting $next }
    }
  }
}

# Hold buffers: the source behind any repeaters, and every load beyond them.
proc trace_back {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} { return port }
    set inst [$source getInst]
    if {![is_repeater $inst]} {
      return "[plain [$inst getName]]/[[$source getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc trace_forward {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend loads {*}[trace_forward [output_net $inst]]
    } else {
      lappend loads "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength [$net getBTerms]]} { lappend loads port }
  return $loads
}

proc scan_pin {load pin} {
  expr {[file tail $load] eq $pin && [dict exists $::scan_flops [file dirname $load]]}
}

# A buffer is on a scan hop when a scan flip-flop's QN lies behind it and
# nothing but SI pins of scan flip-flops lies beyond it.
set hold {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^hold[0-9]+$} $name]} continue
  set class hop
  if {![scan_pin [trace_back [[$inst findITerm A] getNet]] QN]} { set class other }
  foreach load [trace_forward [[$inst findITerm Y] getNet]] {
    if {![scan_pin $load SI]} { set class other }
  }
  dict set hold $name $class
}

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
set out [open $out_file w]
fconfigure $out -buffering full

proc emit {args} {
  puts $::out [join $args \t]
}

emit corner $corner
emit def [file normalize $def_file]
emit spef [file normalize $spef_file]
emit activity [file normalize $activity_file]
emit pins $pins $annotated

foreach port $clock_ports {
  set found [expr {[dict exists $sinks $port] ? [dict get $sinks $port] : {}}]
  foreach kind {register sram other} {
    emit sinks $port $kind [llength [lsearch -all -exact $found $kind]]
  }
}

set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  set name [plain [$db_inst getName]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set tree [expr {[dict exists $role $name] ? [dict get $role $name] : "-"}]
  set clock [expr {[dict exists $tree_clock $name] ? [dict get $tree_clock $name] : "-"}]
  set hold_class [expr {[dict exists $hold $name] ? [dict get $hold $name] : "-"}]
  if {[$inst liberty_cell] eq "NULL"} {
    set power {0 0 0 0}
  } else {
    set power [sta::instance_power $inst $scene]
  }
  emit instance $name [$master getName] [$master getType] [format %.6f $area] [is_repeater $db_inst] \
    $tree $clock $hold_class {*}[lmap value $power { format %.9e $value }]
}

emit end
close $out
puts "POWER RECORD SESSION FINISHED $corner"
