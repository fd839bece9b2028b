// A flag of domain a taken into domain b by a two-flop synchronizer, and by one unreset
// register through an inverter
module rc_sampler (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic toggle,
  output logic flag_b,
  output logic flag_b_n
);

  logic a_rst_n;
  logic b_rst_n;
  logic flag_a;
  logic flag_sync_ff1;
  logic flag_sync_ff2;

  rc_reset_sync u_a_rst_sync (.clk (clk_a), .arst_n (rst_a_n), .rst_n (a_rst_n));
  rc_reset_sync u_b_rst_sync (.clk (clk_b), .arst_n (rst_b_n), .rst_n (b_rst_n));

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n)
      flag_a <= 1'b0;
    else if (toggle)
      flag_a <= ~flag_a;
  end

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n) begin
      flag_sync_ff1 <= 1'b0;
      flag_sync_ff2 <= 1'b0;
    end else begin
      flag_sync_ff1 <= flag_a;
      flag_sync_ff2 <= flag_sync_ff1;
    end
  end

  assign flag_b = flag_sync_ff2;

  always_ff @(posedge clk_b)
    flag_b_n <= ~flag_a;

endmodule
