# ==============================================================================
# save_image.tcl: picture of a layout stage
# ==============================================================================
# Reads IMAGE_DEF with the kit's and the SRAMs' LEFs and writes IMAGE_PNG.

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Fill and taps hide the cells, and the supply straps hide the signal wires.
set width 1600
if { [info exists ::env(IMAGE_WIDTH)] } { set width $::env(IMAGE_WIDTH) }

# IMAGE_AREA (x0 y0 x1 y1 in um) fixes the frame, so that marks can be
# drawn on the picture later at known places.
set area {}
if { [info exists ::env(IMAGE_AREA)] } { set area [list -area $::env(IMAGE_AREA)] }
save_image -width $width {*}$area \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
