// Host clock: clk divided by two, or clk itself in test mode
module spm_clocks (
  input  logic clk,
  input  logic test_mode,
  output logic host_clk,
  output logic host_quiet
);

  // Free-running divider with no reset, so that the host clock keeps running
  // through a reset of the bank side.
  logic div_q;

  always_ff @(posedge clk)
    div_q <= ~div_q;

  // Clock mux from kit cells, so that both modes' constraints can name its
  // pins. test_mode is static in either mode.
  logic test_mode_n;

  INVx2_ASAP7_75t_R u_clk_sel_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_clk_mux (
    .A1 (div_q),
    .A2 (test_mode_n),
    .B1 (clk),
    .B2 (test_mode),
    .Y  (host_clk)
  );

  // High when the next clk edge is not a host clock edge. In func mode the
  // host clock rises on the clk edges where div_q is low, so the bank side
  // changes the signals that the host logic samples only while div_q is high.
  assign host_quiet = test_mode | div_q;

endmodule
