# ==============================================================================
# clock_no_tree.tcl: placed scan test case without a clock tree
# ==============================================================================
# openroad -exit tests/cases/clock_no_tree.tcl writes $env(CLOCK_CASE_DEF).

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_2*.lib*] {
  read_liberty $lib
}

read_verilog tests/cases/scan_chains_good.v
link_design scan_case

initialize_floorplan -die_area {0 0 12 12} -core_area {1 1 11 11} -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5
detailed_placement

write_def $::env(CLOCK_CASE_DEF)
