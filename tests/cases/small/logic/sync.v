// A data synchronizer, a reset synchronizer and a plain register, by hand
module sync_case (clk_a, clk_b, rst_n, din, dout);
  input  clk_a, clk_b, rst_n, din;
  output dout;
  wire   clk_a_tree, clk_b_tree, din_buffered, rst_n_buffered;
  wire   launch_qn, meta_qn, sync_qn, tie_high;
  wire   rst_meta_qn, rst_mid, rst_sync_qn, rst_b_n, plain_d, plain_qn;

  // clock and port buffers
  BUFx2_ASAP7_75t_L clk_a_buf (.A(clk_a), .Y(clk_a_tree));
  BUFx2_ASAP7_75t_L clk_b_buf (.A(clk_b), .Y(clk_b_tree));
  BUFx2_ASAP7_75t_L din_buf (.A(din), .Y(din_buffered));
  BUFx2_ASAP7_75t_L rst_buf (.A(rst_n), .Y(rst_n_buffered));

  // clk_a source register
  DFFHQNx1_ASAP7_75t_L src_reg (.CLK(clk_a_tree), .D(din_buffered), .QN(launch_qn));

  // data synchronizer on clk_b
  DFFHQNx1_ASAP7_75t_L data_meta (.CLK(clk_b_tree), .D(launch_qn), .QN(meta_qn));
  DFFHQNx1_ASAP7_75t_L data_sync (.CLK(clk_b_tree), .D(meta_qn), .QN(sync_qn));

  // reset synchronizer, first D tied high, reset from the port
  TIEHIx1_ASAP7_75t_L tie (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_L rst_meta (.CLK(clk_b_tree), .D(tie_high), .RESETN(rst_n_buffered), .SETN(tie_high), .QN(rst_meta_qn));
  INVx1_ASAP7_75t_L rst_between (.A(rst_meta_qn), .Y(rst_mid));
  DFFASRHQNx1_ASAP7_75t_L rst_sync (.CLK(clk_b_tree), .D(rst_mid), .RESETN(rst_n_buffered), .SETN(tie_high), .QN(rst_sync_qn));
  INVx2_ASAP7_75t_L rst_drive (.A(rst_sync_qn), .Y(rst_b_n));

  // plain register on clk_b, reset by the synchronized reset
  XOR2x1_ASAP7_75t_L plain_mix (.A(sync_qn), .B(plain_qn), .Y(plain_d));
  DFFASRHQNx1_ASAP7_75t_L plain_reg (.CLK(clk_b_tree), .D(plain_d), .RESETN(rst_b_n), .SETN(tie_high), .QN(plain_qn));
  BUFx2_ASAP7_75t_L out_buf (.A(plain_qn), .Y(dout));
endmodule
