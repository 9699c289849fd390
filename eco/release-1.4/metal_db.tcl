# ==============================================================================
# metal_db.tcl: the metal-only change on the base database
# ==============================================================================
# The pin moves and the wiring of the touched nets come from the splice
# (METAL_APPLY). Every other object of the base database stays as it was, so
# the abstract and the views keep their order.

read_db $::env(METAL_BASE_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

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

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The spares and their tie nets are dont_touch, which would refuse the moves.
# The used spares stay dont_touch once they carry the change.
proc move_pin { inst_name pin net_name } {
  set inst [find_inst $inst_name]
  if { $inst == "NULL" } { error "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  set net [find_net $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old != "NULL" } {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  set net_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_touch
  $inst setDoNotTouch $touch
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------
# Each piece is "s LAYER X1 Y1 X2 Y2 EXT1 EXT2", "v LAYER X Y VIA" or
# "r LAYER X Y DX1 DY1 DX2 DY2", as the DEF writes them.
proc set_wiring { net_name pieces } {
  set net [find_net $net_name]
  if { $net == "NULL" } { error "no net $net_name" }
  set wire [$net getWire]
  if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach piece [split $pieces ";"] {
    set piece [string trim $piece]
    set layer [$::tech findLayer [lindex $piece 1]]
    $encoder newPath $layer ROUTED
    switch [lindex $piece 0] {
      s {
        lassign $piece - - x1 y1 x2 y2 e1 e2
        if { $e1 eq "-" } { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $e1 }
        if { $e2 eq "-" } { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $e2 }
      }
      v {
        lassign $piece - - x y via_name
        $encoder addPoint $x $y
        set via [$::tech findVia $via_name]
        if { $via != "NULL" } {
          $encoder addTechVia $via
        } else {
          set via [$::block findVia $via_name]
          if { $via == "NULL" } { error "no via $via_name" }
          $encoder addVia $via
        }
      }
      r {
        lassign $piece - - x y dx1 dy1 dx2 dy2
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

source $::env(METAL_APPLY)
write_db $::env(METAL_RESULT)
