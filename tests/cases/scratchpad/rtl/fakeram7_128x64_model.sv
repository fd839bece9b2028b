// Simulation model of fakeram7_128x64, written from its Liberty view: one
// access per rising clk edge while ce_in is high, read data on rd_out after
// the edge. rd_out is unknown after a write or an idle edge, so that the
// design must take read data in the cycle after the read.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:127];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
