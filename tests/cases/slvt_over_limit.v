// ============================================================================
// slvt_over_limit.v                Netlist with two of five cells SLVT
// ============================================================================

module slvt_case (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(clk), .D(n3), .QN(n4));
  INVx1_ASAP7_75t_SL u_out (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  TAPCELL_ASAP7_75t_L u_tap2 ();
  TAPCELL_ASAP7_75t_L u_tap3 ();
  TAPCELL_ASAP7_75t_L u_tap4 ();
endmodule
