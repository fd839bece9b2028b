// Three clock leaves under one trunk, and a register that samples a clock as data, by hand
module steering_case (clk, din, dout);
  input  clk, din;
  output dout;
  wire   clk_trunk, clk_near, clk_mid, clk_far, din_buffered;
  wire   far_a_qn, near_a_qn, near_b_qn, near_c_qn, near_d_qn, mid_a_qn, mid_b_qn, mid_c_qn, far_b_qn;
  wire   probe_qn;

  // clock tree
  BUFx4_ASAP7_75t_L clk_root (.A(clk), .Y(clk_trunk));
  BUFx2_ASAP7_75t_L leaf_near (.A(clk_trunk), .Y(clk_near));
  BUFx2_ASAP7_75t_L leaf_mid (.A(clk_trunk), .Y(clk_mid));
  BUFx2_ASAP7_75t_L leaf_far (.A(clk_trunk), .Y(clk_far));

  // port buffers
  BUFx2_ASAP7_75t_L din_buf (.A(din), .Y(din_buffered));
  BUFx2_ASAP7_75t_L dout_buf (.A(far_b_qn), .Y(dout));

  // far_a captures din and far_b launches dout
  DFFHQNx1_ASAP7_75t_L far_a (.CLK(clk_far), .D(din_buffered), .QN(far_a_qn));
  DFFHQNx1_ASAP7_75t_L near_a (.CLK(clk_near), .D(far_a_qn), .QN(near_a_qn));
  DFFHQNx1_ASAP7_75t_L near_b (.CLK(clk_near), .D(near_a_qn), .QN(near_b_qn));
  DFFHQNx1_ASAP7_75t_L near_c (.CLK(clk_near), .D(near_b_qn), .QN(near_c_qn));
  DFFHQNx1_ASAP7_75t_L near_d (.CLK(clk_near), .D(near_c_qn), .QN(near_d_qn));
  DFFHQNx1_ASAP7_75t_L mid_a (.CLK(clk_mid), .D(near_d_qn), .QN(mid_a_qn));
  DFFHQNx1_ASAP7_75t_L mid_b (.CLK(clk_mid), .D(mid_a_qn), .QN(mid_b_qn));
  DFFHQNx1_ASAP7_75t_L mid_c (.CLK(clk_mid), .D(mid_b_qn), .QN(mid_c_qn));
  DFFHQNx1_ASAP7_75t_L far_b (.CLK(clk_far), .D(mid_c_qn), .QN(far_b_qn));

  // The mid leaf's clock used as data: a swap of this register loads clk_mid through its D pin
  DFFHQNx1_ASAP7_75t_L clk_probe (.CLK(clk_near), .D(clk_mid), .QN(probe_qn));
endmodule
