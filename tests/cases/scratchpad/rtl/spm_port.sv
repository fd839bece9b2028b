// One requester port: a request register, the count of responses owed, and
// the in-order response queue. A request enters arbitration only while the
// queue has room for every response owed, so a stalled response channel
// holds requests back and never drops a response.
module spm_port #(
  parameter ADDR_W = 10,
  parameter TAG_W  = 4,
  parameter DEPTH  = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic              req_write,
  input  logic [ADDR_W-1:0] req_addr,
  input  logic [63:0]       req_wdata,
  input  logic [7:0]        req_be,
  input  logic [TAG_W-1:0]  req_tag,

  output logic              head_valid,
  output logic              head_write,
  output logic [ADDR_W-1:0] head_addr,
  output logic [63:0]       head_wdata,
  output logic [7:0]        head_be,
  output logic [TAG_W-1:0]  head_tag,
  output logic              head_room,
  input  logic              granted,
  output logic              busy,

  input  logic              done_valid,
  input  logic              done_write,
  input  logic [TAG_W-1:0]  done_tag,
  input  logic [63:0]       done_rdata,

  output logic              resp_valid,
  input  logic              resp_ready,
  output logic              resp_write,
  output logic [TAG_W-1:0]  resp_tag,
  output logic [63:0]       resp_rdata
);

  localparam RESP_W = 1 + TAG_W + 64;
  localparam PTR_W  = $clog2(DEPTH);
  localparam CNT_W  = $clog2(DEPTH + 1);

  // request register, refilled in the cycle that its request is granted
  logic request_push;

  assign req_ready    = rst_n && enable && (!head_valid || granted);
  assign request_push = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (request_push) begin
      head_write <= req_write;
      head_addr  <= req_addr;
      head_wdata <= req_wdata;
      head_be    <= req_be;
      head_tag   <= req_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (request_push || granted)
      head_valid <= request_push;
  end

  // responses owed: granted and not yet taken at the response channel
  logic [CNT_W-1:0] owed;
  logic             resp_pop;

  assign resp_pop  = resp_valid && resp_ready;
  assign head_room = owed != DEPTH[CNT_W-1:0];
  assign busy      = head_valid || owed != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      owed <= '0;
    else
      owed <= owed + granted - resp_pop;
  end

  // response queue
  logic [RESP_W-1:0] response_entry [0:DEPTH-1];
  logic [PTR_W-1:0]  response_wr_ptr;
  logic [PTR_W-1:0]  response_rd_ptr;
  logic [CNT_W-1:0]  response_count;

  assign resp_valid = response_count != '0;
  assign {resp_write, resp_tag, resp_rdata} = response_entry[response_rd_ptr];

  always_ff @(posedge clk) begin
    if (done_valid)
      response_entry[response_wr_ptr] <= {done_write, done_tag, done_rdata};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_wr_ptr <= '0;
      response_rd_ptr <= '0;
      response_count  <= '0;
    end else begin
      if (done_valid)
        response_wr_ptr <= (response_wr_ptr == PTR_W'(DEPTH - 1)) ? '0 : response_wr_ptr + 1'b1;
      if (resp_pop)
        response_rd_ptr <= (response_rd_ptr == PTR_W'(DEPTH - 1)) ? '0 : response_rd_ptr + 1'b1;
      response_count <= response_count + done_valid - resp_pop;
    end
  end

endmodule
