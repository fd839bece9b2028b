// A select net with four loads beside an unrelated path, by hand
module fanout_case (clk, sel_in, a, other_in, q0, q1, q2, q3, other_q);
  input  clk, sel_in, a, other_in;
  output q0, q1, q2, q3, other_q;
  wire   sel, n0, n1, n2, n3, other_launch, other_mid;

  // select register and its four loads
  DFFHQNx1_ASAP7_75t_L sel_reg (.CLK(clk), .D(sel_in), .QN(sel));
  NAND2x1p5_ASAP7_75t_L load0 (.A(sel), .B(a), .Y(n0));
  NAND2x1p5_ASAP7_75t_L load1 (.A(sel), .B(a), .Y(n1));
  NAND2x1p5_ASAP7_75t_L load2 (.A(sel), .B(a), .Y(n2));
  NAND2x1p5_ASAP7_75t_L load3 (.A(sel), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_L cap0 (.CLK(clk), .D(n0), .QN(q0));
  DFFHQNx1_ASAP7_75t_L cap1 (.CLK(clk), .D(n1), .QN(q1));
  DFFHQNx1_ASAP7_75t_L cap2 (.CLK(clk), .D(n2), .QN(q2));
  DFFHQNx1_ASAP7_75t_L cap3 (.CLK(clk), .D(n3), .QN(q3));

  // unrelated path
  DFFHQNx1_ASAP7_75t_L other_reg (.CLK(clk), .D(other_in), .QN(other_launch));
  BUFx4_ASAP7_75t_L other_buf (.A(other_launch), .Y(other_mid));
  DFFHQNx1_ASAP7_75t_L other_cap (.CLK(clk), .D(other_mid), .QN(other_q));
endmodule
