// Bank side of the host port. It takes one host access at a time from the
// host clock domain, runs it on a bank or on the registers, and hands the
// result back with a four-phase handshake (request, done, request low, done
// low). Both clocks come from clk, so each signal is sampled once, on the
// other side's edge, and never through a synchronizer. The bank side changes
// done and idle only on quiet edges, where the host clock does not rise.
module spm_bridge #(
  parameter PORTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             host_quiet,

  input  logic             request,
  input  logic             request_write,
  input  logic [11:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             idle,
  output logic             done,
  output logic [31:0]      result,

  input  logic [7:0]       bank_free,
  output logic [7:0]       issue,
  output logic             issue_write,
  output logic [6:0]       issue_row,
  output logic [63:0]      issue_data,
  output logic [7:0]       issue_mask,
  input  logic             answer_valid,
  input  logic [63:0]      answer_data,

  input  logic [PORTS-1:0] port_busy,
  input  logic [7:0]       lost_banks,
  output logic [PORTS-1:0] port_enable
);

  localparam IDLE  = 2'd0;
  localparam BANK  = 2'd1;
  localparam READY = 2'd2;
  localparam DONE  = 2'd3;

  logic [1:0]  state;
  logic        request_q;
  logic [2:0]  bank;
  logic        register_access;
  logic [1:0]  register_index;
  logic [31:0] conflicts;
  logic [3:0]  lost_count;
  logic [32:0] conflicts_sum;
  logic        start;

  assign bank            = request_addr[3:1];
  assign register_access = request_addr[11];
  assign register_index  = request_addr[1:0];
  assign start           = state == IDLE && request_q;

  // window access, issued ahead of the bank's requesters
  assign issue       = (start && !register_access && bank_free[bank]) ? 8'(1) << bank : 8'd0;
  assign issue_write = request_write;
  assign issue_row   = request_addr[10:4];
  assign issue_data  = {request_wdata, request_wdata};
  assign issue_mask  = request_addr[0] ? 8'hf0 : 8'h0f;

  always_comb begin
    lost_count = '0;
    for (int b = 0; b < 8; b++)
      lost_count = lost_count + 4'(lost_banks[b]);
  end

  assign conflicts_sum = {1'b0, conflicts} + 33'(lost_count);

  // A reset leaves the bank side in DONE, so that it starts nothing until it
  // has seen request low. The host side can take an access up to the edge on
  // which the bank side enters reset, and lowers it, with an error, on its
  // next edge. request_q has no reset, so that it follows request through
  // the reset.
  always_ff @(posedge clk)
    request_q <= request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= DONE;
      idle        <= 1'b1;
      done        <= 1'b0;
      port_enable <= '1;
      conflicts   <= '0;
    end else begin
      if (start && register_access && request_write && register_index == 2'd2)
        conflicts <= '0;
      else
        conflicts <= conflicts_sum[32] ? '1 : conflicts_sum[31:0];

      if (start && register_access && request_write && register_index == 2'd0)
        port_enable <= request_wdata[PORTS-1:0];

      case (state)
        IDLE:
          if (start && (register_access || bank_free[bank])) begin
            state <= register_access ? READY : BANK;
            idle  <= 1'b0;
          end
        BANK:
          if (answer_valid)
            state <= READY;
        READY:
          if (host_quiet) begin
            state <= DONE;
            done  <= 1'b1;
          end
        default:
          if (host_quiet && !request_q) begin
            state <= IDLE;
            done  <= 1'b0;
            idle  <= 1'b1;
          end
      endcase
    end
  end

  // result word
  always_ff @(posedge clk) begin
    if (start && register_access) begin
      case (register_index)
        2'd0:    result <= 32'(port_enable);
        2'd1:    result <= 32'(port_busy);
        default: result <= conflicts;
      endcase
    end else if (state == BANK && answer_valid) begin
      result <= request_addr[0] ? answer_data[63:32] : answer_data[31:0];
    end
  end

endmodule
