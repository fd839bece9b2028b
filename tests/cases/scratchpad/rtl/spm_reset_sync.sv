// Reset synchronizer, released on the second edge. With SAMPLED set it also
// asserts on the second edge, since it samples the reset input like any data.
module spm_reset_sync #(
  parameter bit SAMPLED = 1'b0
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic rst_sync_ff1;
  logic rst_sync_ff2;

  generate
    if (SAMPLED) begin : sampled
      always_ff @(posedge clk) begin
        rst_sync_ff1 <= arst_n;
        rst_sync_ff2 <= rst_sync_ff1;
      end
    end else begin : cleared
      always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
          rst_sync_ff1 <= 1'b0;
          rst_sync_ff2 <= 1'b0;
        end else begin
          rst_sync_ff1 <= 1'b1;
          rst_sync_ff2 <= rst_sync_ff1;
        end
      end
    end
  endgenerate

  assign rst_n = rst_sync_ff2;

endmodule
