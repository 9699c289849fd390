// The golden of the self-test built otherwise: NAND gates, an inverter and a
// buffer on the output. The check must pass it.
module t (clk, a, b, c, y);
  input clk, a, b, c;
  output y;
  wire m1, m2, m3, q_n, y0;
  NAND2xp5_ASAP7_75t_L h1 (.A(a), .B(b), .Y(m1));
  INVx1_ASAP7_75t_L h2 (.A(c), .Y(m2));
  NAND2xp5_ASAP7_75t_L h3 (.A(m1), .B(m2), .Y(m3));
  DFFHQNx1_ASAP7_75t_L \r$_DFF_P_ (.CLK(clk), .D(m3), .QN(q_n));
  INVx1_ASAP7_75t_L h4 (.A(q_n), .Y(y0));
  BUFx2_ASAP7_75t_L h5 (.A(y0), .Y(y));
endmodule
