// Round-robin arbiter with a one-hot grant
module spm_rr_arbiter #(
  parameter N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // requesters above the last winner go first
  logic [N-1:0] priority_mask;
  logic [N-1:0] masked;

  always_comb begin
    masked = request & priority_mask;
    if (masked != '0)
      grant = masked & (~masked + 1'b1);
    else
      grant = request & (~request + 1'b1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      priority_mask <= '1;
    else if (advance && grant != '0)
      priority_mask <= ~(grant | (grant - 1'b1));
  end

endmodule
