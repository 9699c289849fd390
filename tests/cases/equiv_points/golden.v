// Golden of the point-proof self-test (make equiv-final-selftest): one
// register loads (a & b) | c, and the output is its true value.
module t (clk, a, b, c, y);
  input clk, a, b, c;
  output y;
  wire n1, n2, q_n;
  AND2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(n1));
  OR2x2_ASAP7_75t_L g2 (.A(n1), .B(c), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \r$_DFF_P_ (.CLK(clk), .D(n2), .QN(q_n));
  INVx1_ASAP7_75t_L g3 (.A(q_n), .Y(y));
endmodule
