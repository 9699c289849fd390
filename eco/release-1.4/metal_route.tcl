# ==============================================================================
# metal_route.tcl: routes the nets of a metal-only change
# ==============================================================================
# A scratch session. Every net that the change leaves alone is held as
# special wiring, so the router sees its wires and vias as fixed shapes and
# moves none of them. The routed nets are those that the change makes and a
# branch of each net that it taps, from the pin of that net nearest the new
# loads. scripts/metal_change.py splices their wiring into the base layout.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL SRAM } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(METAL_BASE_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Connections of the change
# ------------------------------------------------------------------------------
# The DEF escapes the brackets of some names and not of others.
proc find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } { set net [$::block findNet [string map {\\ {}} $name]] }
  return $net
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } { set inst [$::block findInst [string map {\\ {}} $name]] }
  return $inst
}

proc move_pin { inst_name pin net_name } {
  set inst [find_inst $inst_name]
  if { $inst == "NULL" } { error "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  set net [find_net $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
  }
  if { [$iterm getNet] != "NULL" } { $iterm disconnect }
  $iterm connect $net
}

proc make_net { net_name } {
  set net [odb::dbNet_create $::block $net_name]
  $net setSigType SIGNAL
}

# Each box is "r LAYER X1 Y1 X2 Y2" or "v VIA X Y"
proc hold_net { net_name boxes } {
  set net [find_net $net_name]
  if { $net == "NULL" } { error "no net $net_name" }
  set wire [$net getWire]
  if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box [split $boxes ";"] {
    set box [string trim $box]
    if { [lindex $box 0] == "r" } {
      lassign $box - layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
    } else {
      lassign $box - via_name x y
      set via [$::tech findVia $via_name]
      if { $via == "NULL" } { set via [$::block findVia $via_name] }
      odb::dbSBox_create $swire $via $x $y NONE
    }
  }
  $net setSpecial
}

source $::env(METAL_SCRATCH)

# ------------------------------------------------------------------------------
# Held nets and cells
# ------------------------------------------------------------------------------
# Wiring outside the window is left out, and so are the cells far from it.
set routed_names [dict create]
foreach name $routed { dict set routed_names $name 1 }
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $routed_names [$net getName]] } { continue }
  set wire [$net getWire]
  if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  $net setSpecial
}
foreach name $outside {
  set inst [find_inst $name]
  if { $inst != "NULL" } { odb::dbInst_destroy $inst }
}
puts "metal change: [llength $routed] nets to route, [llength $outside] cells left out"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -verbose
detailed_route -droute_end_iter $::env(METAL_ROUTE_ITERATIONS) \
  -output_drc $::env(METAL_DRC_REPORT) -verbose 1
write_def $::env(METAL_ROUTED_DEF)
