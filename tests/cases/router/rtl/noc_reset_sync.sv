// Reset synchronizer. arst_n clears both stages at once, while sample_rst_n
// is taken by the first stage, so it is asserted on the second edge. Either
// is released on the second edge.
module noc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic sample_rst_n,
  output logic rst_n
);

  logic rst_sync_ff1;
  logic rst_sync_ff2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      rst_sync_ff1 <= 1'b0;
      rst_sync_ff2 <= 1'b0;
    end else begin
      rst_sync_ff1 <= sample_rst_n;
      rst_sync_ff2 <= rst_sync_ff1;
    end
  end

  assign rst_n = rst_sync_ff2;

endmodule
