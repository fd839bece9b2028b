// A latch, which the check does not model
module rc_latch (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic enable,
  input  logic data,
  output logic held
);

  always_latch
    if (enable)
      held <= data;

endmodule
