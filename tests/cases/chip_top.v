// ============================================================================
// chip_top.v                       Chip top around the carillon macro
// ============================================================================

module chip_top (clk, hclk, layer_in, dac_out);
  input clk;
  input hclk;
  input layer_in;
  output dac_out;
  wire layer_q;
  wire dac_bit;
  wire [127:1] layer_open;
  wire [127:1] dac_open;

  // Launch into layer 0, bit 0
  DFFHQNx1_ASAP7_75t_L u_layer_reg (
    .CLK(clk),
    .D(layer_in),
    .QN(layer_q)
  );

  carillon u_carillon (
    .clk(clk),
    .hclk(hclk),
    .layer_data({layer_open, layer_q}),
    .dac_data({dac_open, dac_bit})
  );

  // Capture from chain 0, bit 0
  DFFHQNx1_ASAP7_75t_L u_dac_reg (
    .CLK(clk),
    .D(dac_bit),
    .QN(dac_out)
  );
endmodule
