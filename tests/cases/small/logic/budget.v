// Two clock leaves, one holding the port budgets' reference registers, by hand
module budget_case (clk, din, dout);
  input  clk, din;
  output dout;
  wire   clk_trunk, clk_near, clk_far, din_buffered;
  wire   far_a_qn, near_a_qn, near_b_qn, near_c_qn, near_d_qn, far_b_qn;

  // clock tree
  BUFx4_ASAP7_75t_L clk_root (.A(clk), .Y(clk_trunk));
  BUFx2_ASAP7_75t_L leaf_near (.A(clk_trunk), .Y(clk_near));
  BUFx2_ASAP7_75t_L leaf_far (.A(clk_trunk), .Y(clk_far));

  // port buffers
  BUFx2_ASAP7_75t_L din_buf (.A(din), .Y(din_buffered));
  BUFx2_ASAP7_75t_L dout_buf (.A(far_b_qn), .Y(dout));

  // The near leaf has four registers and the far leaf two, so the near
  // leaf's arrival lies closest to the clock's mean.
  DFFHQNx1_ASAP7_75t_L far_a (.CLK(clk_far), .D(din_buffered), .QN(far_a_qn));
  DFFHQNx1_ASAP7_75t_L near_a (.CLK(clk_near), .D(far_a_qn), .QN(near_a_qn));
  DFFHQNx1_ASAP7_75t_L near_b (.CLK(clk_near), .D(near_a_qn), .QN(near_b_qn));
  DFFHQNx1_ASAP7_75t_L near_c (.CLK(clk_near), .D(near_b_qn), .QN(near_c_qn));
  DFFHQNx1_ASAP7_75t_L near_d (.CLK(clk_near), .D(near_c_qn), .QN(near_d_qn));
  DFFHQNx1_ASAP7_75t_L far_b (.CLK(clk_far), .D(near_d_qn), .QN(far_b_qn));
endmodule
