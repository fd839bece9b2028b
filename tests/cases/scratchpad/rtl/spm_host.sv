// Host port front end on the host clock. It takes one access at a time,
// passes it to the bank side and returns its response; an access to an
// unmapped register, or one cut short by a reset of the bank side, ends with
// host_resp_error.
module spm_host (
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        bank_up,         // the bank side's reset, on clk, changed on quiet edges only

  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic        host_req_write,
  input  logic [11:0] host_req_addr,
  input  logic [31:0] host_req_wdata,
  output logic        host_resp_valid,
  input  logic        host_resp_ready,
  output logic [31:0] host_resp_rdata,
  output logic        host_resp_error,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic [31:0] bridge_result
);

  // bank-side flags, each sampled by one register
  logic idle_seen;
  logic done_seen;
  logic accept;
  logic unmapped;

  assign host_req_ready = rst_n && bank_up && idle_seen && !done_seen && !request && !host_resp_valid;
  assign accept         = host_req_valid && host_req_ready;
  assign unmapped       = host_req_addr[11] && host_req_addr[10:0] > 11'd2;

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen       <= 1'b0;
      done_seen       <= 1'b0;
      request         <= 1'b0;
      host_resp_valid <= 1'b0;
    end else begin
      idle_seen <= bridge_idle;
      done_seen <= bridge_done;

      if (accept && !unmapped)
        request <= 1'b1;
      else if (request && (!bank_up || done_seen))
        request <= 1'b0;

      if (accept && unmapped)
        host_resp_valid <= 1'b1;
      else if (request && (!bank_up || done_seen))
        host_resp_valid <= 1'b1;
      else if (host_resp_ready)
        host_resp_valid <= 1'b0;
    end
  end

  always_ff @(posedge host_clk) begin
    if (accept) begin
      request_write <= host_req_write;
      request_addr  <= host_req_addr;
      request_wdata <= host_req_wdata;
    end

    if (accept && unmapped) begin
      host_resp_rdata <= '0;
      host_resp_error <= 1'b1;
    end else if (request && !bank_up) begin
      host_resp_rdata <= '0;
      host_resp_error <= 1'b1;
    end else if (request && done_seen) begin
      host_resp_rdata <= request_write ? '0 : bridge_result;
      host_resp_error <= 1'b0;
    end
  end

endmodule
