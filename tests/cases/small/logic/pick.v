// Two clocks whose port budgets count from the register nearest the mean arrival
module pick_case (clk_a, clk_b, sel, din_a, dout_a, din_b, dout_b);
  input  clk_a, clk_b, sel, din_a, din_b;
  output dout_a, dout_b;
  wire   a_trunk, a_early_0, a_early_1, a_early_2, a_early_3, a_twin_b, a_twin_a, a_late;
  wire   sel_n, b_source, b_trunk, b_main, b_side;
  wire   din_a_buffered, din_b_buffered, twin_a_sampled, twin_b_sampled;
  wire   capture_q, late_1_q, late_2_q, late_3_q, late_4_q, launch_q;
  wire   early_0_q, early_1_q, early_2_q, early_3_q, early_4_q, early_5_q, early_6_q, early_7_q;
  wire   twin_b_0_q, twin_b_1_q, twin_b_2_q, twin_b_3_q, twin_a_0_q, twin_a_1_q, twin_a_2_q, twin_a_3_q;
  wire   main_0_q, main_1_q, main_2_q, main_3_q, main_4_q, main_5_q, side_0_q, side_1_q, side_2_q;

  // clk_a tree
  BUFx4_ASAP7_75t_L a_root (.A(clk_a), .Y(a_trunk));
  BUFx2_ASAP7_75t_L a_leaf_early_0 (.A(a_trunk), .Y(a_early_0));
  BUFx2_ASAP7_75t_L a_leaf_early_1 (.A(a_trunk), .Y(a_early_1));
  BUFx2_ASAP7_75t_L a_leaf_early_2 (.A(a_trunk), .Y(a_early_2));
  BUFx2_ASAP7_75t_L a_leaf_early_3 (.A(a_trunk), .Y(a_early_3));
  BUFx2_ASAP7_75t_L a_leaf_twin_b (.A(a_trunk), .Y(a_twin_b));
  BUFx2_ASAP7_75t_L a_leaf_twin_a (.A(a_trunk), .Y(a_twin_a));
  BUFx2_ASAP7_75t_L a_leaf_late (.A(a_trunk), .Y(a_late));

  // clk_b tree, which takes clk_a instead while sel is high
  INVx1_ASAP7_75t_L sel_inv (.A(sel), .Y(sel_n));
  AO22x1_ASAP7_75t_L b_mux (.A1(clk_a), .A2(sel), .B1(clk_b), .B2(sel_n), .Y(b_source));
  BUFx4_ASAP7_75t_L b_root (.A(b_source), .Y(b_trunk));
  BUFx2_ASAP7_75t_L b_leaf_main (.A(b_trunk), .Y(b_main));
  BUFx4_ASAP7_75t_L b_leaf_side (.A(b_trunk), .Y(b_side));

  // port buffers
  BUFx2_ASAP7_75t_L din_a_buf (.A(din_a), .Y(din_a_buffered));
  BUFx2_ASAP7_75t_L dout_a_buf (.A(launch_q), .Y(dout_a));
  BUFx2_ASAP7_75t_L din_b_buf (.A(din_b), .Y(din_b_buffered));
  BUFx2_ASAP7_75t_L dout_b_buf (.A(side_2_q), .Y(dout_b));

  // clk_a late leaf, with din_a's capture register and dout_a's launch register
  DFFHQNx1_ASAP7_75t_L capture (.CLK(a_late), .D(din_a_buffered), .QN(capture_q));
  DFFHQNx1_ASAP7_75t_L late_1 (.CLK(a_late), .D(capture_q), .QN(late_1_q));
  DFFHQNx1_ASAP7_75t_L late_2 (.CLK(a_late), .D(late_1_q), .QN(late_2_q));

  // clk_a early leaves, two registers each
  DFFHQNx1_ASAP7_75t_L early_0 (.CLK(a_early_0), .D(late_2_q), .QN(early_0_q));
  DFFHQNx1_ASAP7_75t_L early_1 (.CLK(a_early_0), .D(early_0_q), .QN(early_1_q));
  DFFHQNx1_ASAP7_75t_L early_2 (.CLK(a_early_1), .D(early_1_q), .QN(early_2_q));
  DFFHQNx1_ASAP7_75t_L early_3 (.CLK(a_early_1), .D(early_2_q), .QN(early_3_q));
  DFFHQNx1_ASAP7_75t_L early_4 (.CLK(a_early_2), .D(early_3_q), .QN(early_4_q));
  DFFHQNx1_ASAP7_75t_L early_5 (.CLK(a_early_2), .D(early_4_q), .QN(early_5_q));
  DFFHQNx1_ASAP7_75t_L early_6 (.CLK(a_early_3), .D(early_5_q), .QN(early_6_q));
  DFFHQNx1_ASAP7_75t_L early_7 (.CLK(a_early_3), .D(early_6_q), .QN(early_7_q));

  // Two identical leaves. The registers of twin_b come first in the netlist,
  // those of twin_a first in name order.
  DFFHQNx1_ASAP7_75t_L twin_b_0 (.CLK(a_twin_b), .D(early_7_q), .QN(twin_b_0_q));
  DFFHQNx1_ASAP7_75t_L twin_b_1 (.CLK(a_twin_b), .D(twin_b_0_q), .QN(twin_b_1_q));
  DFFHQNx1_ASAP7_75t_L twin_b_2 (.CLK(a_twin_b), .D(twin_b_1_q), .QN(twin_b_2_q));
  DFFHQNx1_ASAP7_75t_L twin_b_3 (.CLK(a_twin_b), .D(twin_b_2_q), .QN(twin_b_3_q));
  DFFHQNx1_ASAP7_75t_L twin_a_0 (.CLK(a_twin_a), .D(twin_b_3_q), .QN(twin_a_0_q));
  DFFHQNx1_ASAP7_75t_L twin_a_1 (.CLK(a_twin_a), .D(twin_a_0_q), .QN(twin_a_1_q));
  DFFHQNx1_ASAP7_75t_L twin_a_2 (.CLK(a_twin_a), .D(twin_a_1_q), .QN(twin_a_2_q));
  DFFHQNx1_ASAP7_75t_L twin_a_3 (.CLK(a_twin_a), .D(twin_a_2_q), .QN(twin_a_3_q));

  // Each twin leaf also feeds a data input on clk_b, so a data cell loads its clock
  BUFx2_ASAP7_75t_L twin_a_tap (.A(a_twin_a), .Y(twin_a_sampled));
  BUFx2_ASAP7_75t_L twin_b_tap (.A(a_twin_b), .Y(twin_b_sampled));

  DFFHQNx1_ASAP7_75t_L late_3 (.CLK(a_late), .D(twin_a_3_q), .QN(late_3_q));
  DFFHQNx1_ASAP7_75t_L late_4 (.CLK(a_late), .D(late_3_q), .QN(late_4_q));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(a_late), .D(late_4_q), .QN(launch_q));

  // clk_b
  DFFHQNx1_ASAP7_75t_L main_0 (.CLK(b_main), .D(din_b_buffered), .QN(main_0_q));
  DFFHQNx1_ASAP7_75t_L main_1 (.CLK(b_main), .D(main_0_q), .QN(main_1_q));
  DFFHQNx1_ASAP7_75t_L main_2 (.CLK(b_main), .D(main_1_q), .QN(main_2_q));
  DFFHQNx1_ASAP7_75t_L main_3 (.CLK(b_main), .D(main_2_q), .QN(main_3_q));
  DFFHQNx1_ASAP7_75t_L main_4 (.CLK(b_main), .D(main_3_q), .QN(main_4_q));
  DFFHQNx1_ASAP7_75t_L main_5 (.CLK(b_main), .D(main_4_q), .QN(main_5_q));
  DFFHQNx1_ASAP7_75t_L side_0 (.CLK(b_side), .D(main_5_q), .QN(side_0_q));
  DFFHQNx1_ASAP7_75t_L side_1 (.CLK(b_side), .D(side_0_q), .QN(side_1_q));
  DFFHQNx1_ASAP7_75t_L side_2 (.CLK(b_side), .D(side_1_q), .QN(side_2_q));
  DFFHQNx1_ASAP7_75t_L sample_a (.CLK(b_side), .D(twin_a_sampled), .QN());
  DFFHQNx1_ASAP7_75t_L sample_b (.CLK(b_side), .D(twin_b_sampled), .QN());
endmodule
