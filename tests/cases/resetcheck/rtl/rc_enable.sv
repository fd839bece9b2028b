// A register of domain b loaded while a flag of domain a is high
module rc_enable (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic       toggle,
  input  logic [7:0] data,
  output logic [7:0] captured
);

  logic a_rst_n;
  logic b_rst_n;
  logic flag_a;

  rc_reset_sync u_a_rst_sync (.clk (clk_a), .arst_n (rst_a_n), .rst_n (a_rst_n));
  rc_reset_sync u_b_rst_sync (.clk (clk_b), .arst_n (rst_b_n), .rst_n (b_rst_n));

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n)
      flag_a <= 1'b0;
    else if (toggle)
      flag_a <= ~flag_a;
  end

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n)
      captured <= '0;
    else if (flag_a)
      captured <= data;
  end

endmodule
