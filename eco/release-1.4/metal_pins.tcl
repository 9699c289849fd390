# ==============================================================================
# metal_pins.tcl: pin and via shapes for the metal-only change
# ==============================================================================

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
set out [open $::env(METAL_PINS) w]

# Pins of the nets that the change touches
set list [open $::env(METAL_ITERMS)]
set count 0
foreach line [split [read $list] \n] {
  if { [llength $line] != 2 } { continue }
  lassign $line name pin
  set inst [$block findInst $name]
  if { $inst == "NULL" } { error "no instance $name" }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } { error "no pin $name/$pin" }
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    puts $out "pin $name $pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  }
  incr count
}
close $list

# Vias and wire widths
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    puts $out "via [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    puts $out "via [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    puts $out "width [$layer getName] [$layer getWidth]"
  }
}
close $out
puts "metal change: shapes of $count pins written"
