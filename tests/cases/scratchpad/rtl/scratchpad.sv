// Banked scratchpad, the second test block for leakage recovery. Eight
// requester ports reach eight single-port banks through a request crossbar
// with one round-robin arbiter per bank, and take their responses in order
// from per-port queues. A host port on the divided clock reads and writes
// configuration registers and any bank word through a debug window.
module scratchpad #(
  parameter PORTS  = 8,
  parameter ADDR_W = 10,
  parameter TAG_W  = 4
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

  // Resets. The bank side and the host side each follow their own reset.
  // The host side also reads the bank side's reset, so that it closes the
  // host port while the bank side is in reset and ends an access cut short
  // by it.
  logic bank_sync_rst_n;
  logic bank_rst_n;
  logic host_side_rst_n;

  // The bank side's reset is sampled, so that it clears the access registers
  // on a clk edge and a macro's controls never change between edges. After
  // the synchronizer it is taken on quiet edges only, like every signal that
  // the host side reads from the bank side, so the host side sees it on its
  // first edge after the one on which the bank side enters or leaves reset.
  spm_reset_sync #(
    .SAMPLED (1'b1)
  ) u_bank_rst_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (bank_sync_rst_n)
  );

  always_ff @(posedge clk)
    if (host_quiet)
      bank_rst_n <= bank_sync_rst_n;

  spm_reset_sync u_host_rst_sync (
    .clk    (host_clk),
    .arst_n (host_rst_n),
    .rst_n  (host_side_rst_n)
  );

  // Requester ports
  logic [PORTS-1:0]  port_enable;
  logic [PORTS-1:0]  head_valid;
  logic [PORTS-1:0]  head_write;
  logic [ADDR_W-1:0] head_addr  [PORTS];
  logic [63:0]       head_wdata [PORTS];
  logic [7:0]        head_be    [PORTS];
  logic [TAG_W-1:0]  head_tag   [PORTS];
  logic [PORTS-1:0]  head_room;
  logic [PORTS-1:0]  granted;
  logic [PORTS-1:0]  port_busy;
  logic [PORTS-1:0]  reply_valid;
  logic [PORTS-1:0]  reply_write;
  logic [TAG_W-1:0]  reply_tag  [PORTS];
  logic [63:0]       reply_rdata [PORTS];

  genvar p, b;
  generate
    for (p = 0; p < PORTS; p++) begin : port
      spm_port #(
        .ADDR_W (ADDR_W),
        .TAG_W  (TAG_W)
      ) u_port (
        .clk        (clk),
        .rst_n      (bank_rst_n),
        .enable     (port_enable[p]),
        .req_valid  (req_valid[p]),
        .req_ready  (req_ready[p]),
        .req_write  (req_write[p]),
        .req_addr   (req_addr[p*ADDR_W +: ADDR_W]),
        .req_wdata  (req_wdata[p*64 +: 64]),
        .req_be     (req_be[p*8 +: 8]),
        .req_tag    (req_tag[p*TAG_W +: TAG_W]),
        .head_valid (head_valid[p]),
        .head_write (head_write[p]),
        .head_addr  (head_addr[p]),
        .head_wdata (head_wdata[p]),
        .head_be    (head_be[p]),
        .head_tag   (head_tag[p]),
        .head_room  (head_room[p]),
        .granted    (granted[p]),
        .busy       (port_busy[p]),
        .done_valid (reply_valid[p]),
        .done_write (reply_write[p]),
        .done_tag   (reply_tag[p]),
        .done_rdata (reply_rdata[p]),
        .resp_valid (resp_valid[p]),
        .resp_ready (resp_ready[p]),
        .resp_write (resp_write[p]),
        .resp_tag   (resp_tag[p*TAG_W +: TAG_W]),
        .resp_rdata (resp_rdata[p*64 +: 64])
      );
    end
  endgenerate

  // Host access on the bank side
  logic        host_request;
  logic        host_request_write;
  logic [11:0] host_request_addr;
  logic [31:0] host_request_wdata;
  logic        bridge_idle;
  logic        bridge_done;
  logic [31:0] bridge_result;
  logic [7:0]  bank_free;
  logic [7:0]  host_issue;
  logic        host_issue_write;
  logic [6:0]  host_issue_row;
  logic [63:0] host_issue_data;
  logic [7:0]  host_issue_mask;
  logic        host_answer_valid;
  logic [63:0] host_answer_data;
  logic [7:0]  lost_banks;

  spm_bridge #(
    .PORTS (PORTS)
  ) u_bridge (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .host_quiet    (host_quiet),
    .request       (host_request),
    .request_write (host_request_write),
    .request_addr  (host_request_addr),
    .request_wdata (host_request_wdata),
    .idle          (bridge_idle),
    .done          (bridge_done),
    .result        (bridge_result),
    .bank_free     (bank_free),
    .issue         (host_issue),
    .issue_write   (host_issue_write),
    .issue_row     (host_issue_row),
    .issue_data    (host_issue_data),
    .issue_mask    (host_issue_mask),
    .answer_valid  (host_answer_valid),
    .answer_data   (host_answer_data),
    .port_busy     (port_busy),
    .lost_banks    (lost_banks),
    .port_enable   (port_enable)
  );

  // Banks, each with its own arbiter. A host access takes the bank ahead of
  // the requesters, and none is granted while a partial write writes back.
  logic [PORTS-1:0] bank_grant  [8];
  logic [7:0]       done_valid;
  logic [7:0]       done_write;
  logic [2:0]       done_port  [8];
  logic [TAG_W-1:0] done_tag   [8];
  logic [7:0]       done_host;
  logic [63:0]      done_rdata [8];

  generate
    for (b = 0; b < 8; b++) begin : bank
      logic [PORTS-1:0] want;
      logic [PORTS-1:0] pick;
      logic             take;
      logic             load_write;
      logic [6:0]       load_row;
      logic [63:0]      load_data;
      logic [7:0]       load_mask;
      logic [2:0]       load_port;
      logic [TAG_W-1:0] load_tag;

      always_comb begin
        for (int i = 0; i < PORTS; i++)
          want[i] = head_valid[i] && head_room[i] && head_addr[i][2:0] == 3'(b);
      end

      assign take          = bank_free[b] && !host_issue[b];
      assign bank_grant[b] = take ? pick : '0;
      assign lost_banks[b] = (want & ~bank_grant[b]) != '0;

      spm_rr_arbiter #(
        .N (PORTS)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (bank_rst_n),
        .request (want),
        .advance (take),
        .grant   (pick)
      );

      // request crossbar
      always_comb begin
        load_write = host_issue[b] && host_issue_write;
        load_row   = host_issue[b] ? host_issue_row  : '0;
        load_data  = host_issue[b] ? host_issue_data : '0;
        load_mask  = host_issue[b] ? host_issue_mask : '0;
        load_port  = '0;
        load_tag   = '0;
        for (int i = 0; i < PORTS; i++) begin
          if (bank_grant[b][i]) begin
            load_write = load_write | head_write[i];
            load_row   = load_row   | head_addr[i][ADDR_W-1:3];
            load_data  = load_data  | head_wdata[i];
            load_mask  = load_mask  | head_be[i];
            load_port  = load_port  | 3'(i);
            load_tag   = load_tag   | head_tag[i];
          end
        end
      end

      spm_bank #(
        .TAG_W (TAG_W)
      ) u_bank (
        .clk        (clk),
        .rst_n      (bank_rst_n),
        .free       (bank_free[b]),
        .load       (host_issue[b] || bank_grant[b] != '0),
        .load_write (load_write),
        .load_row   (load_row),
        .load_data  (load_data),
        .load_mask  (load_mask),
        .load_port  (load_port),
        .load_tag   (load_tag),
        .load_host  (host_issue[b]),
        .done_valid (done_valid[b]),
        .done_write (done_write[b]),
        .done_port  (done_port[b]),
        .done_tag   (done_tag[b]),
        .done_host  (done_host[b]),
        .done_rdata (done_rdata[b])
      );
    end
  endgenerate

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      granted[i] = 1'b0;
      for (int j = 0; j < 8; j++)
        granted[i] = granted[i] | bank_grant[j][i];
    end
  end

  // Response crossbar. A port is granted at most one bank a cycle and every
  // access answers after the same number of cycles, so at most one bank
  // answers a port in any cycle.
  always_comb begin
    host_answer_valid = 1'b0;
    host_answer_data  = '0;
    for (int j = 0; j < 8; j++) begin
      if (done_valid[j] && done_host[j]) begin
        host_answer_valid = 1'b1;
        host_answer_data  = host_answer_data | done_rdata[j];
      end
    end

    for (int i = 0; i < PORTS; i++) begin
      reply_valid[i] = 1'b0;
      reply_write[i] = 1'b0;
      reply_tag[i]   = '0;
      reply_rdata[i] = '0;
      for (int j = 0; j < 8; j++) begin
        if (done_valid[j] && !done_host[j] && done_port[j] == 3'(i)) begin
          reply_valid[i] = 1'b1;
          reply_write[i] = reply_write[i] | done_write[j];
          reply_tag[i]   = reply_tag[i]   | done_tag[j];
          reply_rdata[i] = reply_rdata[i] | done_rdata[j];
        end
      end
    end
  end

  // Host port
  spm_host u_host (
    .host_clk        (host_clk),
    .rst_n           (host_side_rst_n),
    .bank_up         (bank_rst_n),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_wdata  (host_req_wdata),
    .host_resp_valid (host_resp_valid),
    .host_resp_ready (host_resp_ready),
    .host_resp_rdata (host_resp_rdata),
    .host_resp_error (host_resp_error),
    .request         (host_request),
    .request_write   (host_request_write),
    .request_addr    (host_request_addr),
    .request_wdata   (host_request_wdata),
    .bridge_idle     (bridge_idle),
    .bridge_done     (bridge_done),
    .bridge_result   (bridge_result)
  );

endmodule
