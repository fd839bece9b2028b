// An unreset register takes a counter that reset a clears
module rc_unreset (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  output logic [3:0] count_a,
  output logic [3:0] held
);

  logic a_rst_n;

  rc_reset_sync u_a_rst_sync (.clk (clk_a), .arst_n (rst_a_n), .rst_n (a_rst_n));

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n)
      count_a <= '0;
    else
      count_a <= count_a + 1'b1;
  end

  always_ff @(posedge clk_a)
    held <= count_a + 4'd2;

endmodule
