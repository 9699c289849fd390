# ==============================================================================
# synth.tcl: gatesyn synthesis of carillon
# ==============================================================================
# Run from tools/flow.mk: gatesyn tools/synth.tcl
# Inputs come from the environment, set by the make include.

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set platform_dir [setting PLATFORM_DIR]
set lib_dir      $platform_dir/lib/NLDM
set netlist      [setting SYNTH_NETLIST]
set reports      [setting SYNTH_REPORTS]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting NUM_CORES]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# SS LVT first, so flip-flops, units and clock buffers come from LVT. SLVT is
# allowed for late paths, and its share is held to the Vt limit after the run.
# The SRAM views come last, since the first library sets the time unit.
set cell_libs {}
foreach vt { LVT SLVT } {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
# The constraints drive the inputs from an RVT buffer, which is read but barred.
lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

set macro_libs {}
foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
  lappend macro_libs $lib_dir/$macro.lib
}

# Register cells with no scan twin are barred: DFFHQNx* later becomes SDFHx*,
# and no scan cell has an asynchronous set or reset. Scan cells are placed by
# the scan swap, never by synthesis.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF*
  *_ASAP7_75t_R
}
read_liberty -dont_use $dont_use {*}$cell_libs {*}$macro_libs

# Wire values of the process for the layout estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro { fakeram_256x64 fakeram_256x128 fakeram7_256x32 } {
  read_lef $platform_dir/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set parameters {}
if { [info exists ::env(LAGS)] && $::env(LAGS) ne "" } {
  set parameters [list -parameter LAGS=$::env(LAGS)]
}
read_rtl -top carillon {*}$parameters {*}[setting SYNTH_RTL]

# Registers pair by name with the RTL for the sign-off's register checks. Equal
# registers stay too: the four hold_q copies and the correlator's broadcast
# tree are equal by design and are placed apart on purpose.
set_register_policy keep
set_keep_registers

# Every register holds its true value, so equivalence and scan see the RTL's
# polarity.
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Every clock gate of the RTL stays, also one whose enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Leakage weighs on the choice of Vt, to stay within the SLVT limit. Placed
# paths came out about 15% of the period slower than the estimate, so the
# netlist aims at SYNTH_AIM of the period.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE] aim [setting SYNTH_AIM]]

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort [setting SYNTH_EFFORT] -stages $reports/stages

write_netlist $netlist
report_results                > $reports/synth_results.txt
report_cell_usage -flat       > $reports/synth_cells.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
report_checks -path_count 20  > $reports/synth_checks.txt
report_self_check             > $reports/synth_self_check.txt
