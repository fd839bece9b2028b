// Port budgets measured from a register's clock pin, by hand
module reference_case (clk, din, dout);
  input  clk, din;
  output dout;
  wire   clk_leaf, din_buffered, ref_qn, capture_qn, other_qn;

  BUFx2_ASAP7_75t_L clk_buf (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_L din_buf (.A(din), .Y(din_buffered));

  // ref_reg is the reference of the port budgets; capture_reg and other_reg share its leaf
  DFFHQNx1_ASAP7_75t_L ref_reg (.CLK(clk_leaf), .D(other_qn), .QN(ref_qn));
  DFFHQNx1_ASAP7_75t_L capture_reg (.CLK(clk_leaf), .D(din_buffered), .QN(capture_qn));
  DFFHQNx1_ASAP7_75t_L other_reg (.CLK(clk_leaf), .D(capture_qn), .QN(other_qn));
  BUFx2_ASAP7_75t_L dout_buf (.A(ref_qn), .Y(dout));
endmodule
