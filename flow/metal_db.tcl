# ==============================================================================
# metal_db.tcl: database of the layout with the metal-only change
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL SRAM } {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(METAL_DEF)
write_db $::env(METAL_RESULT)
