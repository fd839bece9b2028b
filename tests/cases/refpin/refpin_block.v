// A block that sends its host clock out. A toggle register divides clk by two and
// a clock mux passes the divided clock, or clk itself while test_mode is high, to
// the host registers and through three buffers to the output port host_clk, from
// which the logic outside runs. The core pair runs on clk.
module refpin_block (clk, test_mode, host_din, core_din, host_clk, host_dout, core_dout);
  input  clk, test_mode, host_din, core_din;
  output host_clk, host_dout, core_dout;
  wire   clk_trunk, clk_0, clk_1;
  wire   div_qn, div_out, test_sel, test_sel_n, host_source;
  wire   host_trunk, host_leaf_out, host_clk_0, host_clk_1;
  wire   host_din_buffered, host_capture_qn, host_mid_qn, host_mix, host_launch_qn;
  wire   core_din_buffered, core_capture_qn, core_launch_qn;

  // clk tree. The divider shares its leaf with core_capture.
  BUFx4_ASAP7_75t_L clk_root (.A(clk), .Y(clk_trunk));
  BUFx2_ASAP7_75t_L clk_leaf_0 (.A(clk_trunk), .Y(clk_0));
  BUFx2_ASAP7_75t_L clk_leaf_1 (.A(clk_trunk), .Y(clk_1));

  // divider
  DFFHQNx1_ASAP7_75t_L div_reg (.CLK(clk_1), .D(div_qn), .QN(div_qn));
  BUFx2_ASAP7_75t_L div_buf (.A(div_qn), .Y(div_out));

  // clock mux, passing clk while test_mode is high
  BUFx2_ASAP7_75t_L test_buf (.A(test_mode), .Y(test_sel));
  INVx1_ASAP7_75t_L test_inv (.A(test_sel), .Y(test_sel_n));
  AO22x1_ASAP7_75t_L clk_mux (.A1(clk_trunk), .A2(test_sel), .B1(div_out), .B2(test_sel_n), .Y(host_source));

  // host clock tree, with the clock output beside the registers' leaf
  BUFx4_ASAP7_75t_L host_root (.A(host_source), .Y(host_trunk));
  BUFx2_ASAP7_75t_L host_leaf (.A(host_trunk), .Y(host_leaf_out));
  BUFx2_ASAP7_75t_L host_out_0 (.A(host_trunk), .Y(host_clk_0));
  BUFx2_ASAP7_75t_L host_out_1 (.A(host_clk_0), .Y(host_clk_1));
  BUFx2_ASAP7_75t_L host_out_2 (.A(host_clk_1), .Y(host_clk));

  // host registers
  BUFx2_ASAP7_75t_L host_din_buf (.A(host_din), .Y(host_din_buffered));
  DFFHQNx1_ASAP7_75t_L host_capture (.CLK(host_leaf_out), .D(host_din_buffered), .QN(host_capture_qn));
  DFFHQNx1_ASAP7_75t_L host_mid (.CLK(host_leaf_out), .D(host_capture_qn), .QN(host_mid_qn));
  NAND2x1_ASAP7_75t_L host_join (.A(host_capture_qn), .B(host_mid_qn), .Y(host_mix));
  DFFHQNx1_ASAP7_75t_L host_launch (.CLK(host_leaf_out), .D(host_mix), .QN(host_launch_qn));
  BUFx2_ASAP7_75t_L host_dout_buf (.A(host_launch_qn), .Y(host_dout));

  // core registers on clk
  BUFx2_ASAP7_75t_L core_din_buf (.A(core_din), .Y(core_din_buffered));
  DFFHQNx1_ASAP7_75t_L core_capture (.CLK(clk_1), .D(core_din_buffered), .QN(core_capture_qn));
  DFFHQNx1_ASAP7_75t_L core_launch (.CLK(clk_0), .D(core_capture_qn), .QN(core_launch_qn));
  BUFx2_ASAP7_75t_L core_dout_buf (.A(core_launch_qn), .Y(core_dout));
endmodule
