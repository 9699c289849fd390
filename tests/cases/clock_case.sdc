# ==============================================================================
# clock_case.sdc: clocks of the scan test case
# ==============================================================================

create_clock -name clk  -period 678  [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_input_delay  0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]
