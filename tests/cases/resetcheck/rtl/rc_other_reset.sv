// A register cleared by reset b takes a net that reset a moves
module rc_other_reset (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic toggle,
  output logic state_b
);

  logic a_rst_n;
  logic b_rst_n;
  logic state_a;

  rc_reset_sync u_a_rst_sync (.clk (clk_a), .arst_n (rst_a_n), .rst_n (a_rst_n));
  rc_reset_sync u_b_rst_sync (.clk (clk_b), .arst_n (rst_b_n), .rst_n (b_rst_n));

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n)
      state_a <= 1'b0;
    else
      state_a <= state_a ^ toggle;
  end

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n)
      state_b <= 1'b0;
    else
      state_b <= state_b ^ state_a;
  end

endmodule
