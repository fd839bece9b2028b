// A divided clock, by hand. A toggle register divides clk by two and a clock mux
// passes the divided clock to the b registers, or clk itself while test_mode is
// high. Data crosses both ways between the a and b registers, and each side has
// a port path of its own.
module divclk_block (clk, test_mode, din_a, din_b, dout_a, dout_b);
  input  clk, test_mode, din_a, din_b;
  output dout_a, dout_b;
  wire   clk_trunk, clk_branch_out, clk_0, clk_1;
  wire   div_qn, div_out, test_sel, test_sel_n, div_source, div_trunk, div_leaf_out;
  wire   din_a_buffered, din_b_buffered;
  wire   a_capture_qn, a_mid_qn, a_mix, a_mix_qn, a_mix_delayed, a_launch_qn;
  wire   b_capture_qn, b_mid_qn, b_launch_qn, b_mix;
  wire   cross_0, cross_1, cross_2, cross_3, cross_4, cross_5;

  // clk tree. The divider shares its leaf with a_mix_reg, and the other a
  // registers sit one buffer deeper, nearer the divided clock's registers.
  BUFx4_ASAP7_75t_L clk_root (.A(clk), .Y(clk_trunk));
  BUFx4_ASAP7_75t_L clk_branch (.A(clk_trunk), .Y(clk_branch_out));
  BUFx2_ASAP7_75t_L clk_leaf_0 (.A(clk_branch_out), .Y(clk_0));
  BUFx2_ASAP7_75t_L clk_leaf_1 (.A(clk_trunk), .Y(clk_1));

  // divider, whose clock is taken at the buffer after it
  DFFHQNx1_ASAP7_75t_L div_reg (.CLK(clk_1), .D(div_qn), .QN(div_qn));
  BUFx2_ASAP7_75t_L div_buf (.A(div_qn), .Y(div_out));

  // clock mux, passing clk while test_mode is high
  BUFx2_ASAP7_75t_L test_buf (.A(test_mode), .Y(test_sel));
  INVx1_ASAP7_75t_L test_inv (.A(test_sel), .Y(test_sel_n));
  AO22x1_ASAP7_75t_L div_mux (.A1(clk_trunk), .A2(test_sel), .B1(div_out), .B2(test_sel_n), .Y(div_source));

  // divided clock tree
  BUFx4_ASAP7_75t_L div_root (.A(div_source), .Y(div_trunk));
  BUFx2_ASAP7_75t_L div_leaf (.A(div_trunk), .Y(div_leaf_out));

  // port buffers
  BUFx2_ASAP7_75t_L din_a_buf (.A(din_a), .Y(din_a_buffered));
  BUFx2_ASAP7_75t_L dout_a_buf (.A(a_launch_qn), .Y(dout_a));
  BUFx2_ASAP7_75t_L din_b_buf (.A(din_b), .Y(din_b_buffered));
  BUFx2_ASAP7_75t_L dout_b_buf (.A(b_launch_qn), .Y(dout_b));

  // a registers on clk, joined by b_mid's output. a_mix_reg is clocked a
  // buffer earlier than a_launch, so a hold buffer lies between them.
  DFFHQNx1_ASAP7_75t_L a_capture (.CLK(clk_0), .D(din_a_buffered), .QN(a_capture_qn));
  DFFHQNx2_ASAP7_75t_L a_mid (.CLK(clk_0), .D(a_capture_qn), .QN(a_mid_qn));
  NAND2x1_ASAP7_75t_L a_join (.A(a_mid_qn), .B(b_mid_qn), .Y(a_mix));
  DFFHQNx2_ASAP7_75t_L a_mix_reg (.CLK(clk_1), .D(a_mix), .QN(a_mix_qn));
  BUFx2_ASAP7_75t_L mix_hold (.A(a_mix_qn), .Y(a_mix_delayed));
  DFFHQNx2_ASAP7_75t_L a_launch (.CLK(clk_0), .D(a_mix_delayed), .QN(a_launch_qn));

  // b registers on the divided clock, joined by a_mid's output through hold
  // buffers, because the divided clock comes later than clk
  DFFHQNx1_ASAP7_75t_L b_capture (.CLK(div_leaf_out), .D(din_b_buffered), .QN(b_capture_qn));
  BUFx2_ASAP7_75t_L cross_hold_0 (.A(a_mid_qn), .Y(cross_0));
  BUFx2_ASAP7_75t_L cross_hold_1 (.A(cross_0), .Y(cross_1));
  BUFx2_ASAP7_75t_L cross_hold_2 (.A(cross_1), .Y(cross_2));
  BUFx2_ASAP7_75t_L cross_hold_3 (.A(cross_2), .Y(cross_3));
  BUFx2_ASAP7_75t_L cross_hold_4 (.A(cross_3), .Y(cross_4));
  BUFx2_ASAP7_75t_L cross_hold_5 (.A(cross_4), .Y(cross_5));
  NOR2x1_ASAP7_75t_L b_join (.A(b_capture_qn), .B(cross_5), .Y(b_mix));
  DFFHQNx2_ASAP7_75t_L b_mid (.CLK(div_leaf_out), .D(b_mix), .QN(b_mid_qn));
  DFFHQNx1_ASAP7_75t_L b_launch (.CLK(div_leaf_out), .D(b_mid_qn), .QN(b_launch_qn));
endmodule
