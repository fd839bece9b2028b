// Matrix arbiter with a one-hot grant. One bit per pair of requesters says
// which of the two ranks ahead, and a grant moves its winner behind every
// other requester, so the requester granted least recently always wins.
// Requesters never granted since reset rank in index order, ahead of the rest.
module noc_matrix_arbiter #(
  parameter N = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // ahead[i][j] is set while requester i ranks ahead of requester j
  logic [N-1:0] ahead [0:N-1];

  genvar i, j;

  // one state bit per pair
  generate
    for (i = 0; i < N; i = i + 1) begin : row
      assign ahead[i][i] = 1'b0;
      for (j = i + 1; j < N; j = j + 1) begin : column
        logic first;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            first <= 1'b1;
          else if (advance && grant[i])
            first <= 1'b0;
          else if (advance && grant[j])
            first <= 1'b1;
        end

        assign ahead[i][j] = first;
        assign ahead[j][i] = ~first;
      end
    end
  endgenerate

  // a requester wins when no other requester ranks ahead of it
  integer gi, gj;
  always_comb begin
    for (gi = 0; gi < N; gi = gi + 1) begin
      grant[gi] = request[gi];
      for (gj = 0; gj < N; gj = gj + 1)
        if (request[gj] && ahead[gj][gi])
          grant[gi] = 1'b0;
    end
  end

endmodule
