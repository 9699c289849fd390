// ============================================================================
// model_flat_top.v                 Chip top with a register at chosen ports
// ============================================================================

module model_flat_top (clk, hclk, scan_en, data_in, data_out);
  input clk;
  input hclk;
  input scan_en;
  input data_in;
  output [5:0] data_out;
  wire [127:0] layer_data;
  wire [3:0] layer_valid;
  wire [3:0] layer_ready;
  wire [127:0] dac_data;
  wire dac_valid;
  wire [23:0] fb_data;
  wire fb_valid;
  wire tx_hold;
  wire ahb_hsel;
  wire [15:0] ahb_haddr;
  wire [31:0] ahb_hwdata;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;

  // Launch registers on clk
  DFFHQNx1_ASAP7_75t_L u_in_layer_data_0 (.CLK(clk), .D(data_in), .QN(layer_data[0]));
  DFFHQNx1_ASAP7_75t_L u_in_layer_data_127 (.CLK(clk), .D(data_in), .QN(layer_data[127]));
  DFFHQNx1_ASAP7_75t_L u_in_layer_valid_0 (.CLK(clk), .D(data_in), .QN(layer_valid[0]));
  DFFHQNx1_ASAP7_75t_L u_in_fb_data_0 (.CLK(clk), .D(data_in), .QN(fb_data[0]));
  DFFHQNx1_ASAP7_75t_L u_in_fb_valid (.CLK(clk), .D(data_in), .QN(fb_valid));
  DFFHQNx1_ASAP7_75t_L u_in_tx_hold (.CLK(clk), .D(data_in), .QN(tx_hold));

  // Launch registers on hclk
  DFFHQNx1_ASAP7_75t_L u_in_ahb_hsel (.CLK(hclk), .D(data_in), .QN(ahb_hsel));
  DFFHQNx1_ASAP7_75t_L u_in_ahb_haddr_0 (.CLK(hclk), .D(data_in), .QN(ahb_haddr[0]));
  DFFHQNx1_ASAP7_75t_L u_in_ahb_hwdata_31 (.CLK(hclk), .D(data_in), .QN(ahb_hwdata[31]));

  carillon u_carillon (
    .clk(clk),
    .hclk(hclk),
    .scan_en(scan_en),
    .layer_data(layer_data),
    .layer_valid(layer_valid),
    .layer_ready(layer_ready),
    .dac_data(dac_data),
    .dac_valid(dac_valid),
    .fb_data(fb_data),
    .fb_valid(fb_valid),
    .tx_hold(tx_hold),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout)
  );

  // Capture registers on clk
  DFFHQNx1_ASAP7_75t_L u_out_dac_data_0 (.CLK(clk), .D(dac_data[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L u_out_dac_data_127 (.CLK(clk), .D(dac_data[127]), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_L u_out_dac_valid (.CLK(clk), .D(dac_valid), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_L u_out_layer_ready_0 (.CLK(clk), .D(layer_ready[0]), .QN(data_out[3]));

  // Capture registers on hclk
  DFFHQNx1_ASAP7_75t_L u_out_ahb_hrdata_0 (.CLK(hclk), .D(ahb_hrdata[0]), .QN(data_out[4]));
  DFFHQNx1_ASAP7_75t_L u_out_ahb_hreadyout (.CLK(hclk), .D(ahb_hreadyout), .QN(data_out[5]));
endmodule
