// Banked scratchpad, the second test block for leakage recovery. Eight
// requester ports reach eight single-port banks through a request crossbar
// with one round-robin arbiter per bank, and take their responses in order
// from per-port queues. A host port on the divided clock reads and writes
// configuration registers and any bank word through a debug window.
module scratchpad #(
  parameter PORTS  = 8,
  parameter ADDR_W = 10,
  parameter TAG_W  = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    host_rst_n,
  input  logic                    test_mode,
  output logic                    host_clk,

  input  logic [PORTS-1:0]        req_valid,
  output logic [PORTS-1:0]        req_ready,
  input  logic [PORTS-1:0]        req_write,
  input  logic [PORTS*ADDR_W-1:0] req_addr,
  input  logic [PORTS*64-1:0]     req_wdata,
  input  logic [PORTS*8-1:0]      req_be,
  input  logic [PORTS*TAG_W-1:0]  req_tag,

  output logic [PORTS-1:0]        resp_valid,
  input  logic [PORTS-1:0]        resp_ready,
  output logic [PORTS-1:0]        resp_write,
  output logic [PORTS*TAG_W-1:0]  resp_tag,
  output logic [PORTS*64-1:0]     resp_rdata,

  input  logic                    host_req_valid,
  output logic                    host_req_ready,
  input  logic                    host_req_write,
  input  logic [11:0]             host_req_addr,
  input  logic [31:0]             host_req_wdata,
  output logic                    host_resp_valid,
  input  logic                    host_resp_ready,
  output logic [31:0]             host_resp_rdata,
  output logic                    host_resp_error
);

  // Clocks
  logic host_quiet;

  spm_clocks u_clocks (
    .clk        (clk),
    .test_mode  (test_mode),
    .host_clk   (host_clk),
    .host_quiet (host_quiet)
  );

  // Resets
  logic bank_rst_n;
  logic host_side_rst_n;

  spm_reset_sync u_bank_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (bank_rst_n)
  );

  spm_reset_sync u_host_rst_sync (
    .clk    (host_clk),
    .arst_n (host_rst_n),
    .rst_n  (host_side_rst_n)
  );

  assign req_ready       = '0;
  assign resp_valid      = '0;
  assign resp_write      = '0;
  assign resp_tag        = '0;
  assign resp_rdata      = '0;
  assign host_req_ready  = 1'b0;
  assign host_resp_valid = 1'b0;
  assign host_resp_rdata = '0;
  assign host_resp_error = 1'b0;

endmodule
