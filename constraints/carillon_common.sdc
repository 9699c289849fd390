# ==============================================================================
# carillon_common.sdc: clocks, ports and crossings of both modes
# ==============================================================================
# Sourced by carillon_func.sdc and carillon_shift.sdc, which set the mode values.

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# The chip holds scan_en at 0 while the block runs at speed, so functional
# timing sees no scan path and no scan_en tree. In shift mode scan_en is left
# free: its tree to the flip-flops' scan enables and to the clock gates' test
# enables is timed against its input budget, and each flip-flop is timed
# through both its data and its scan input.
if {$scan_enable == 0} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The layout flow reads shift on top of func, so func's value goes here.
  unset_case_analysis [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         5                                  [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have only a typical view, so their own delays carry 10%.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Compute clock: layer links (west)
set layer_inputs [get_ports {layer_data* layer_valid*}]
set_input_delay  {*}$clk_outside -max $layer_budget $layer_inputs
set_input_delay  {*}$clk_outside -min 0             $layer_inputs
set_output_delay {*}$clk_outside -max $layer_budget [get_ports layer_ready*]
set_output_delay {*}$clk_outside -min 0             [get_ports layer_ready*]

# Compute clock: converter (east)
set_output_delay {*}$clk_outside -max $dac_budget   [get_ports dac_*]
set_output_delay {*}$clk_outside -min 0             [get_ports dac_*]

# Compute clock: loopback (east)
set_input_delay  {*}$clk_outside -max $fb_budget    [get_ports fb_*]
set_input_delay  {*}$clk_outside -min 0             [get_ports fb_*]

# Compute clock: slot timer (north)
set_input_delay  {*}$clk_outside -max $hold_budget  [get_ports tx_hold]
set_input_delay  {*}$clk_outside -min 0             [get_ports tx_hold]

# Fabric clock: AHB-Lite slave (north)
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$hclk_outside -max $ahb_budget  $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0            $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_budget  $ahb_outputs
set_output_delay {*}$hclk_outside -min 0            $ahb_outputs

# Both clocks: scan enable (south)
set_input_delay  {*}$clk_outside  -max $scan_budget           [get_ports scan_en]
set_input_delay  {*}$clk_outside  -min 0                      [get_ports scan_en]
set_input_delay  {*}$hclk_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay  {*}$hclk_outside -min 0            -add_delay [get_ports scan_en]

# ------------------------------------------------------------------------------
# Scan chains (south)
# ------------------------------------------------------------------------------
# A chain holds registers of one clock only. Each scan port is timed against
# the clock of the register at its end of the chain. Ports of an unstitched
# netlist reach no register and stay on clk.
proc scan_chain_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if {[llength $clock_pin] == 0} continue
    foreach clock [get_property $clock_pin clocks] {
      return [get_name $clock]
    }
  }
  return clk
}

foreach port [get_ports {scan_in* scan_out*}] {
  set outside [expr {[scan_chain_clock $port] eq "hclk" ? $hclk_outside : $clk_outside}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay  {*}$outside -max $scan_budget $port
    set_input_delay  {*}$outside -min 0            $port
  } else {
    set_output_delay {*}$outside -max $scan_budget $port
    set_output_delay {*}$outside -min 0            $port
  }
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Each bound is one compute period from launch to capture, clock latency
# aside, and the receiving side never relies on hold.
set crossing_bound 678

# rst_n and hresetn are asynchronous at the pins. Each feeds only the first
# stage of its own reset synchronizer, so only the pin wire is bounded, from
# an input delay of zero.
set reset_first_stages [get_pins {u_clk_rst.u_sync.meta_q*/D u_hclk_rst.u_sync.meta_q*/D}]
set_input_delay {*}$clk_outside  0 [get_ports rst_n]
set_input_delay {*}$hclk_outside 0 [get_ports hresetn]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to $reset_first_stages
set_false_path -hold                                -from [get_ports {rst_n hresetn}] -to $reset_first_stages

# The bridge request and acknowledge, and each domain's reset status, cross
# into two-stage synchronizers in the bridge. The first stage resolves any
# metastability, so only the path into it is bounded.
set sync_first_stages [get_pins u_reg_bridge.u_*_sync.meta_q*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_first_stages
set_false_path -hold                                -to $sync_first_stages

# The bridge's held address, data and response are stable for at least two
# receiving cycles before the synchronized handshake that qualifies them, as
# the testbench asserts, so only their skew against the handshake is bounded.
set fabric_held  [get_cells {u_reg_bridge.xfer_addr_q* u_reg_bridge.xfer_wdata_q* u_reg_bridge.xfer_write_q*}]
set compute_held [get_cells {u_reg_bridge.xfer_rdata_q* u_reg_bridge.xfer_error_q*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_held  -to [get_clocks clk]
set_false_path -hold                                -from $fabric_held  -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $compute_held -to [get_clocks hclk]
set_false_path -hold                                -from $compute_held -to [get_clocks hclk]
