// ============================================================================
// scan_chains_good.v               Two intact scan chains, one per clock
// ============================================================================

module scan_case (clk, hclk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input hclk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire q0;
  wire q1;
  wire q2;
  wire q2_buf;
  wire h0;
  wire h0_inv;
  wire h1;
  wire gclk;

  // Compute chain: three flip-flops, one behind a clock gate
  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(rst_n), .SE(scan_en), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L r0 (.QN(q0), .CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_L r1 (.QN(q1), .CLK(gclk), .D(q0), .SE(scan_en), .SI(q0));
  SDFHx1_ASAP7_75t_SL r2 (.QN(q2), .CLK(clk), .D(q1), .SE(scan_en), .SI(q1));
  BUFx2_ASAP7_75t_L u_out0 (.A(q2), .Y(q2_buf));
  assign scan_out[0] = q2_buf;
  assign data_out = q2;

  // Fabric chain: two flip-flops with an inverter between them
  SDFHx1_ASAP7_75t_L f0 (.QN(h0), .CLK(hclk), .D(data_in), .SE(scan_en), .SI(scan_in[1]));
  INVx1_ASAP7_75t_L u_inv (.A(h0), .Y(h0_inv));
  SDFHx1_ASAP7_75t_L f1 (.QN(h1), .CLK(hclk), .D(h0), .SE(scan_en), .SI(h0_inv));
  HB1xp67_ASAP7_75t_L u_out1 (.A(h1), .Y(scan_out[1]));
endmodule
