// Three register paths for the Vt pass's refusal by estimate and its trial budget
module room_case (clk);
  input clk;
  wire   w_q, w_back, w_0, w_1, w_2, w_3, w_4, w_5;
  wire   w_6, w_7, w_8, w_9, w_10, w_11, w_12, w_13;
  wire   w_14, w_15, w_16, w_17, w_18, w_19, w_20, w_21;
  wire   w_22, w_23, p_q, p_back, p_tail, p_0, p_1, p_2;
  wire   p_3, p_4, p_5, p_6, p_7, p_8, p_9, p_10;
  wire   p_11, p_12, p_13, p_14, p_15, p_16, p_17, p_18;
  wire   p_19, e1_q, e1_back, e1_fan, e2_q, e2_back, e2_fan;
  wire   e1_0, e1_1, e1_2, e1_3, e1_4, e1_5;
  wire   e2_0, e2_1, e2_2, e2_3, e2_4, e2_5;

  // Worst path: every cell at its least leaky variant
  DFFHQNx1_ASAP7_75t_R w_launch (.CLK(clk), .D(w_back), .QN(w_q));
  INVx2_ASAP7_75t_R w_inv_0 (.A(w_q), .Y(w_0));
  INVx2_ASAP7_75t_R w_inv_1 (.A(w_0), .Y(w_1));
  INVx2_ASAP7_75t_R w_inv_2 (.A(w_1), .Y(w_2));
  INVx2_ASAP7_75t_R w_inv_3 (.A(w_2), .Y(w_3));
  INVx2_ASAP7_75t_R w_inv_4 (.A(w_3), .Y(w_4));
  INVx2_ASAP7_75t_R w_inv_5 (.A(w_4), .Y(w_5));
  INVx2_ASAP7_75t_R w_inv_6 (.A(w_5), .Y(w_6));
  INVx2_ASAP7_75t_R w_inv_7 (.A(w_6), .Y(w_7));
  INVx2_ASAP7_75t_R w_inv_8 (.A(w_7), .Y(w_8));
  INVx2_ASAP7_75t_R w_inv_9 (.A(w_8), .Y(w_9));
  INVx2_ASAP7_75t_R w_inv_10 (.A(w_9), .Y(w_10));
  INVx2_ASAP7_75t_R w_inv_11 (.A(w_10), .Y(w_11));
  INVx2_ASAP7_75t_R w_inv_12 (.A(w_11), .Y(w_12));
  INVx2_ASAP7_75t_R w_inv_13 (.A(w_12), .Y(w_13));
  INVx2_ASAP7_75t_R w_inv_14 (.A(w_13), .Y(w_14));
  INVx2_ASAP7_75t_R w_inv_15 (.A(w_14), .Y(w_15));
  INVx2_ASAP7_75t_R w_inv_16 (.A(w_15), .Y(w_16));
  INVx2_ASAP7_75t_R w_inv_17 (.A(w_16), .Y(w_17));
  INVx2_ASAP7_75t_R w_inv_18 (.A(w_17), .Y(w_18));
  INVx2_ASAP7_75t_R w_inv_19 (.A(w_18), .Y(w_19));
  INVx2_ASAP7_75t_R w_inv_20 (.A(w_19), .Y(w_20));
  INVx2_ASAP7_75t_R w_inv_21 (.A(w_20), .Y(w_21));
  INVx2_ASAP7_75t_R w_inv_22 (.A(w_21), .Y(w_22));
  INVx2_ASAP7_75t_R w_inv_23 (.A(w_22), .Y(w_23));
  DFFHQNx1_ASAP7_75t_R w_capture (.CLK(clk), .D(w_23), .QN(w_back));

  // Tight path: a little room above the floor for tail alone, though its slack is large
  DFFHQNx1_ASAP7_75t_R p_launch (.CLK(clk), .D(p_back), .QN(p_q));
  INVx2_ASAP7_75t_R p_inv_0 (.A(p_q), .Y(p_0));
  INVx2_ASAP7_75t_R p_inv_1 (.A(p_0), .Y(p_1));
  INVx2_ASAP7_75t_R p_inv_2 (.A(p_1), .Y(p_2));
  INVx2_ASAP7_75t_R p_inv_3 (.A(p_2), .Y(p_3));
  INVx2_ASAP7_75t_R p_inv_4 (.A(p_3), .Y(p_4));
  INVx2_ASAP7_75t_R p_inv_5 (.A(p_4), .Y(p_5));
  INVx2_ASAP7_75t_R p_inv_6 (.A(p_5), .Y(p_6));
  INVx2_ASAP7_75t_R p_inv_7 (.A(p_6), .Y(p_7));
  INVx2_ASAP7_75t_R p_inv_8 (.A(p_7), .Y(p_8));
  INVx2_ASAP7_75t_R p_inv_9 (.A(p_8), .Y(p_9));
  INVx2_ASAP7_75t_R p_inv_10 (.A(p_9), .Y(p_10));
  INVx2_ASAP7_75t_R p_inv_11 (.A(p_10), .Y(p_11));
  INVx2_ASAP7_75t_R p_inv_12 (.A(p_11), .Y(p_12));
  INVx2_ASAP7_75t_R p_inv_13 (.A(p_12), .Y(p_13));
  INVx2_ASAP7_75t_R p_inv_14 (.A(p_13), .Y(p_14));
  INVx2_ASAP7_75t_R p_inv_15 (.A(p_14), .Y(p_15));
  INVx2_ASAP7_75t_R p_inv_16 (.A(p_15), .Y(p_16));
  INVx2_ASAP7_75t_R p_inv_17 (.A(p_16), .Y(p_17));
  INVx2_ASAP7_75t_R p_inv_18 (.A(p_17), .Y(p_18));
  INVx2_ASAP7_75t_R p_inv_19 (.A(p_18), .Y(p_19));
  INVx1_ASAP7_75t_L tail (.A(p_19), .Y(p_tail));
  DFFHQNx1_ASAP7_75t_R p_capture (.CLK(clk), .D(p_tail), .QN(p_back));

  // Fan-out 1: paths with room, on a net whose slew limit only the LVT driver meets
  DFFHQNx1_ASAP7_75t_R e1_launch (.CLK(clk), .D(e1_back), .QN(e1_q));
  INVx2_ASAP7_75t_R e1_inv_0 (.A(e1_q), .Y(e1_0));
  INVx2_ASAP7_75t_R e1_inv_1 (.A(e1_0), .Y(e1_1));
  INVx2_ASAP7_75t_R e1_inv_2 (.A(e1_1), .Y(e1_2));
  INVx2_ASAP7_75t_R e1_inv_3 (.A(e1_2), .Y(e1_3));
  INVx2_ASAP7_75t_R e1_inv_4 (.A(e1_3), .Y(e1_4));
  INVx2_ASAP7_75t_R e1_inv_5 (.A(e1_4), .Y(e1_5));
  INVx1_ASAP7_75t_L fan_1 (.A(e1_5), .Y(e1_fan));
  DFFHQNx1_ASAP7_75t_R e1_capture (.CLK(clk), .D(e1_fan), .QN(e1_back));
  DFFHQNx1_ASAP7_75t_R e1_sink_0 (.CLK(clk), .D(e1_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e1_sink_1 (.CLK(clk), .D(e1_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e1_sink_2 (.CLK(clk), .D(e1_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e1_sink_3 (.CLK(clk), .D(e1_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e1_sink_4 (.CLK(clk), .D(e1_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e1_sink_5 (.CLK(clk), .D(e1_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e1_sink_6 (.CLK(clk), .D(e1_fan), .QN());

  // Fan-out 2: paths with room, on a net whose slew limit only the LVT driver meets
  DFFHQNx1_ASAP7_75t_R e2_launch (.CLK(clk), .D(e2_back), .QN(e2_q));
  INVx2_ASAP7_75t_R e2_inv_0 (.A(e2_q), .Y(e2_0));
  INVx2_ASAP7_75t_R e2_inv_1 (.A(e2_0), .Y(e2_1));
  INVx2_ASAP7_75t_R e2_inv_2 (.A(e2_1), .Y(e2_2));
  INVx2_ASAP7_75t_R e2_inv_3 (.A(e2_2), .Y(e2_3));
  INVx2_ASAP7_75t_R e2_inv_4 (.A(e2_3), .Y(e2_4));
  INVx2_ASAP7_75t_R e2_inv_5 (.A(e2_4), .Y(e2_5));
  INVx1_ASAP7_75t_L fan_2 (.A(e2_5), .Y(e2_fan));
  DFFHQNx1_ASAP7_75t_R e2_capture (.CLK(clk), .D(e2_fan), .QN(e2_back));
  DFFHQNx1_ASAP7_75t_R e2_sink_0 (.CLK(clk), .D(e2_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e2_sink_1 (.CLK(clk), .D(e2_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e2_sink_2 (.CLK(clk), .D(e2_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e2_sink_3 (.CLK(clk), .D(e2_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e2_sink_4 (.CLK(clk), .D(e2_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e2_sink_5 (.CLK(clk), .D(e2_fan), .QN());
  DFFHQNx1_ASAP7_75t_R e2_sink_6 (.CLK(clk), .D(e2_fan), .QN());
endmodule
