// Self-checking testbench of scratchpad against a cycle-level reference model
`timescale 1ns/1ps

module scratchpad_tb;

  localparam PORTS  = 8;
  localparam ADDR_W = 10;
  localparam TAG_W  = 4;
  localparam DEPTH  = 4;
  localparam WORDS  = 1 << ADDR_W;
  localparam RING   = 8;

  // run settings
  string test_name;
  int    seed;
  int    test_mode_arg;
  real   period;
  int    traffic_cycles;

  // clock and DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic test_mode;
  logic host_clk;

  logic [PORTS-1:0]        req_valid = '0;
  logic [PORTS-1:0]        req_ready;
  logic [PORTS-1:0]        req_write = '0;
  logic [PORTS*ADDR_W-1:0] req_addr = '0;
  logic [PORTS*64-1:0]     req_wdata = '0;
  logic [PORTS*8-1:0]      req_be = '0;
  logic [PORTS*TAG_W-1:0]  req_tag = '0;
  logic [PORTS-1:0]        resp_valid;
  logic [PORTS-1:0]        resp_ready = '0;
  logic [PORTS-1:0]        resp_write;
  logic [PORTS*TAG_W-1:0]  resp_tag;
  logic [PORTS*64-1:0]     resp_rdata;

  logic        host_req_valid = 1'b0;
  logic        host_req_ready;
  logic        host_req_write = 1'b0;
  logic [11:0] host_req_addr = '0;
  logic [31:0] host_req_wdata = '0;
  logic        host_resp_valid;
  logic        host_resp_ready = 1'b0;
  logic [31:0] host_resp_rdata;
  logic        host_resp_error;

  scratchpad dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .host_rst_n      (host_rst_n),
    .test_mode       (test_mode),
    .host_clk        (host_clk),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_be          (req_be),
    .req_tag         (req_tag),
    .resp_valid      (resp_valid),
    .resp_ready      (resp_ready),
    .resp_write      (resp_write),
    .resp_tag        (resp_tag),
    .resp_rdata      (resp_rdata),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_wdata  (host_req_wdata),
    .host_resp_valid (host_resp_valid),
    .host_resp_ready (host_resp_ready),
    .host_resp_rdata (host_resp_rdata),
    .host_resp_error (host_resp_error)
  );

  assign test_mode = test_mode_arg[0];

  // reference model

  bit          started = 1'b0;
  int unsigned edge_count;
  int          errors;

  // memory, with the bytes whose value is known
  logic [63:0] memory_data  [0:WORDS-1];
  logic [7:0]  memory_known [0:WORDS-1];

  // the request register of each port
  bit          head_valid [0:PORTS-1];
  bit          head_write [0:PORTS-1];
  int          head_addr  [0:PORTS-1];
  logic [63:0] head_wdata [0:PORTS-1];
  logic [7:0]  head_be    [0:PORTS-1];
  logic [3:0]  head_tag   [0:PORTS-1];
  int          owed       [0:PORTS-1];

  // expected responses of each port, in order
  bit          expect_write   [0:PORTS-1][0:RING-1];
  logic [3:0]  expect_tag     [0:PORTS-1][0:RING-1];
  logic [63:0] expect_data    [0:PORTS-1][0:RING-1];
  logic [7:0]  expect_known   [0:PORTS-1][0:RING-1];
  int unsigned expect_visible [0:PORTS-1][0:RING-1];
  int unsigned expect_taken   [0:PORTS-1][0:RING-1];
  int unsigned head_taken     [0:PORTS-1];
  int          expect_first   [0:PORTS-1];
  int          expect_size    [0:PORTS-1];

  // banks
  bit          bank_hold [0:7];
  int          bank_last [0:7];
  logic [31:0] conflicts;
  logic [7:0]  port_enable;

  // writes of the last cycles, by the edge of their macro cycle, which a
  // bank reset may cancel
  localparam LOG = 64;
  int unsigned log_edge  [0:LOG-1];
  int          log_word  [0:LOG-1];
  logic [7:0]  log_bytes [0:LOG-1];
  int          log_next;

  // host access, as the bank side sees it
  localparam HOST_NONE     = 0;
  localparam HOST_WAITING  = 1;
  localparam HOST_FINISHED = 2;
  int          host_side_state;
  int unsigned host_accept_edge;
  int unsigned host_last_start;
  bit          host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;

  // host response expected at the host port
  bit          host_expect;
  bit          host_expect_error;
  bit          host_must_error;
  bit          host_started;
  logic [31:0] host_expect_data;
  logic [31:0] host_expect_known;

  // Reset windows. The bank side enters reset on the first quiet clk edge
  // from edge 3 after rst_n falls, leaves it on the first quiet clk edge from
  // edge 3 after rst_n rises, and opens on the edge after that. A quiet edge
  // is one where host_clk does not rise, and in test mode every edge. The
  // host port is closed on every host clock edge after the clk edge on which
  // the bank side entered reset, up to the bank side's opening edge, and it
  // opens on the fourth host clock edge after host_rst_n rises.
  bit          bank_falling;
  int          bank_fall_edges;
  bit          bank_rising;
  int          bank_rise_edges;
  bit          bank_in_reset;
  int unsigned bank_reset_edge;
  bit          host_bank_was_up;
  int          host_fall_edges;
  int unsigned bank_open_edge;
  bit          bank_was_open;
  bit          host_in_reset;
  int          host_release_edges;
  bit          host_was_open;
  bit          host_probe;
  bit          enable_all;

  // statistics
  int responses;
  int reads_checked;
  int host_accesses;
  int host_errors;
  int host_cuts;
  int port_conflicts;
  int first_accepts;
  int host_meets;
  int address_meets;
  int partial_writes;
  int write_back_waits;
  int full_ports;
  int disabled_offers;
  int reset_losses;
  int bank_resets;
  int host_resets;
  int verbose;
  int unsigned request_latency;
  int unsigned host_latency;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR %0t edge %0d: %s", $realtime, edge_count, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [63:0] byte_mask(logic [7:0] bytes);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++)
      mask[i*8 +: 8] = bytes[i] ? 8'hff : 8'h00;
    return mask;
  endfunction

  function automatic void write_memory(int word, logic [63:0] data, logic [7:0] bytes, int unsigned macro_edge);
    logic [63:0] mask;
    mask = byte_mask(bytes);
    memory_data[word]  = (memory_data[word] & ~mask) | (data & mask);
    memory_known[word] = memory_known[word] | bytes;
    log_edge[log_next]  = macro_edge;
    log_word[log_next]  = word;
    log_bytes[log_next] = bytes;
    log_next = (log_next + 1) % LOG;
  endfunction

  function automatic void reset_banks_model();
    for (int p = 0; p < PORTS; p++) begin
      head_valid[p]   = 1'b0;
      owed[p]         = 0;
      expect_first[p] = 0;
      expect_size[p]  = 0;
    end
    for (int b = 0; b < 8; b++) begin
      bank_hold[b] = 1'b0;
      bank_last[b] = PORTS - 1;
    end
    conflicts   = '0;
    port_enable = '1;
  endfunction

  // Writes whose macro cycle had not come are cancelled, and every request,
  // access and response is dropped.
  function automatic void enter_bank_reset();
    int word;
    for (int i = 0; i < LOG; i++) begin
      if (log_edge[i] > edge_count) begin
        word = log_word[i];
        memory_known[word] = memory_known[word] & ~log_bytes[i];
        log_edge[i] = 0;
      end
    end
    for (int p = 0; p < PORTS; p++)
      reset_losses = reset_losses + expect_size[p] + int'(head_valid[p]);
    reset_banks_model();
    if (host_side_state == HOST_WAITING)
      host_side_state = HOST_NONE;
    bank_in_reset   = 1'b1;
    bank_reset_edge = edge_count;
  endfunction

  // the next port after the last one granted, among those that want the bank
  function automatic int round_robin(int b, bit [PORTS-1:0] want);
    int p;
    for (int step = 1; step <= PORTS; step++) begin
      p = (bank_last[b] + step) % PORTS;
      if (want[p])
        return p;
    end
    return -1;
  endfunction

  function automatic bit host_edge_now();
    return test_mode || !host_clk;
  endfunction

  // One rising clk edge. Outputs are read as they were in the cycle before
  // it, which is the cycle that the model's state describes.
  bit [PORTS-1:0] accepted;
  bit             host_accepted;
  bit             host_edge;

  task automatic clk_edge();
    bit [PORTS-1:0] want;
    bit [PORTS-1:0] granted;
    bit [7:0]       host_issue;
    bit [7:0]       lost;
    bit [7:0]       next_hold;
    bit             bank_open;
    bit             host_open;
    bit             host_bank_up;
    bit             register_done;
    bit             clear_conflicts;
    bit             enable_write;
    logic [7:0]     enable_value;
    int             winner;
    int             slot;
    int             word;
    int             bank;
    int             lost_count;
    logic [63:0]    mask;
    logic [31:0]    value;
    bit             ready_expected;
    bit             valid_expected;

    edge_count = edge_count + 1;
    host_edge  = host_edge_now();
    bank_open  = !bank_in_reset && edge_count >= bank_open_edge;
    accepted   = '0;
    host_accepted = 1'b0;
    granted    = '0;
    host_issue = '0;
    lost       = '0;
    next_hold  = '0;
    register_done   = 1'b0;
    clear_conflicts = 1'b0;
    enable_write    = 1'b0;
    enable_value    = '0;

    if (!bank_open) begin
      for (int p = 0; p < PORTS; p++) begin
        if (req_ready[p])
          fail($sformatf("port %0d ready while the bank side is in reset", p));
        if (resp_valid[p])
          fail($sformatf("port %0d responds while the bank side is in reset", p));
      end
    end else begin
      // host access on the bank side: registers at once, a bank when free
      if (host_side_state == HOST_WAITING && edge_count >= host_accept_edge + 2) begin
        if (edge_count > host_last_start) begin
          host_side_state = HOST_NONE;
        end else if (host_addr[11]) begin
          register_done = 1'b1;
          case (host_addr[1:0])
            2'd0: value = {24'd0, port_enable};
            2'd1: begin
              value = '0;
              for (int p = 0; p < PORTS; p++)
                value[p] = head_valid[p] || owed[p] != 0;
            end
            default: value = conflicts;
          endcase
          if (host_write && host_addr[1:0] == 2'd0) begin
            enable_write = 1'b1;
            enable_value = host_wdata[7:0];
          end
          if (host_write && host_addr[1:0] == 2'd2)
            clear_conflicts = 1'b1;
          host_expect_data  = host_write ? 32'd0 : value;
          host_expect_known = host_write ? 32'd0 : 32'hffffffff;
          host_started      = 1'b1;
          host_side_state   = HOST_FINISHED;
        end else begin
          bank = int'(host_addr[3:1]);
          if (!bank_hold[bank]) begin
            host_issue[bank] = 1'b1;
            word = int'(host_addr[10:1]);
            if (host_write) begin
              write_memory(word, {host_wdata, host_wdata}, host_addr[0] ? 8'hf0 : 8'h0f, edge_count + 2);
              next_hold[bank]   = 1'b1;
              host_expect_data  = 32'd0;
              host_expect_known = 32'd0;
            end else begin
              host_expect_data  = host_addr[0] ? memory_data[word][63:32] : memory_data[word][31:0];
              mask              = byte_mask(memory_known[word]);
              host_expect_known = host_addr[0] ? mask[63:32] : mask[31:0];
            end
            host_started    = 1'b1;
            host_side_state = HOST_FINISHED;
          end
        end
      end

      // arbitration of the cycle before this edge
      for (int b = 0; b < 8; b++) begin
        want = '0;
        for (int p = 0; p < PORTS; p++)
          want[p] = head_valid[p] && owed[p] < DEPTH && (head_addr[p] % 8) == b;
        if (want != '0 && host_issue[b])
          host_meets = host_meets + 1;
        if (want != '0 && bank_hold[b])
          write_back_waits = write_back_waits + 1;
        for (int p = 0; p < PORTS; p++)
          for (int q = p + 1; q < PORTS; q++)
            if (want[p] && want[q] && head_addr[p] == head_addr[q])
              address_meets = address_meets + 1;
        winner = -1;
        if (!bank_hold[b] && !host_issue[b])
          winner = round_robin(b, want);
        if (winner >= 0) begin
          granted[winner] = 1'b1;
          bank_last[b]    = winner;
          want[winner]    = 1'b0;
        end
        if (want != '0) begin
          lost[b] = 1'b1;
          port_conflicts = port_conflicts + $countones(want);
        end
      end

      // the outputs of that cycle
      for (int p = 0; p < PORTS; p++) begin
        if (head_valid[p] && owed[p] == DEPTH)
          full_ports = full_ports + 1;
        if (req_valid[p] && !port_enable[p])
          disabled_offers = disabled_offers + 1;
        ready_expected = port_enable[p] && (!head_valid[p] || granted[p]);
        if (req_ready[p] !== ready_expected)
          fail($sformatf("port %0d req_ready %b, expected %b", p, req_ready[p], ready_expected));
        valid_expected = expect_size[p] > 0 && expect_visible[p][expect_first[p]] < edge_count;
        if (resp_valid[p] !== valid_expected)
          fail($sformatf("port %0d resp_valid %b, expected %b", p, resp_valid[p], valid_expected));
      end

      // accesses granted: each bank is in the model's order of grants
      for (int p = 0; p < PORTS; p++) begin
        if (granted[p]) begin
          word = head_addr[p];
          if (expect_size[p] == RING)
            fail($sformatf("port %0d: model ring full", p));
          slot = (expect_first[p] + expect_size[p]) % RING;
          expect_write[p][slot]   = head_write[p];
          expect_tag[p][slot]     = head_tag[p];
          expect_visible[p][slot] = edge_count + 2;
          expect_taken[p][slot]   = head_taken[p];
          if (head_write[p]) begin
            write_memory(word, head_wdata[p], head_be[p], edge_count + (head_be[p] == 8'hff ? 1 : 2));
            expect_data[p][slot]  = '0;
            expect_known[p][slot] = '0;
            if (head_be[p] != 8'hff) begin
              next_hold[word % 8] = 1'b1;
              partial_writes = partial_writes + 1;
            end
          end else begin
            expect_data[p][slot]  = memory_data[word];
            expect_known[p][slot] = memory_known[word];
          end
          expect_size[p] = expect_size[p] + 1;
          owed[p]        = owed[p] + 1;
          head_valid[p]  = 1'b0;
        end
      end

      // responses taken
      for (int p = 0; p < PORTS; p++) begin
        if (resp_valid[p] && resp_ready[p] && expect_size[p] > 0) begin
          slot = expect_first[p];
          mask = byte_mask(expect_known[p][slot]);
          if (resp_write[p] !== expect_write[p][slot] || resp_tag[p*TAG_W +: TAG_W] !== expect_tag[p][slot])
            fail($sformatf("port %0d response write %b tag %h, expected write %b tag %h", p,
                           resp_write[p], resp_tag[p*TAG_W +: TAG_W], expect_write[p][slot], expect_tag[p][slot]));
          else if (!expect_write[p][slot] && ((resp_rdata[p*64 +: 64] ^ expect_data[p][slot]) & mask) != '0)
            fail($sformatf("port %0d read tag %h data %h, expected %h (known bytes %b)", p,
                           expect_tag[p][slot], resp_rdata[p*64 +: 64], expect_data[p][slot], expect_known[p][slot]));
          if (!expect_write[p][slot] && expect_known[p][slot] != '0)
            reads_checked = reads_checked + 1;
          if (edge_count - expect_taken[p][slot] < request_latency)
            request_latency = edge_count - expect_taken[p][slot];
          responses       = responses + 1;
          expect_first[p] = (slot + 1) % RING;
          expect_size[p]  = expect_size[p] - 1;
          owed[p]         = owed[p] - 1;
        end
      end

      // requests taken
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p] && req_ready[p]) begin
          accepted[p]   = 1'b1;
          head_valid[p] = 1'b1;
          head_write[p] = req_write[p];
          head_addr[p]  = int'(req_addr[p*ADDR_W +: ADDR_W]);
          head_wdata[p] = req_wdata[p*64 +: 64];
          head_be[p]    = req_be[p*8 +: 8];
          head_tag[p]   = req_tag[p*TAG_W +: TAG_W];
          head_taken[p] = edge_count;
        end
      end

      // registers
      lost_count = $countones(lost);
      if (clear_conflicts)
        conflicts = '0;
      else if ({1'b0, conflicts} + 33'(lost_count) > 33'hffffffff)
        conflicts = '1;
      else
        conflicts = conflicts + 32'(lost_count);
      if (enable_write)
        port_enable = enable_value;
      for (int b = 0; b < 8; b++)
        bank_hold[b] = next_hold[b];
    end

    // a request offered on every port in the first open cycle is taken
    if (bank_open && !bank_was_open && offer_all) begin
      if (accepted != '1)
        fail($sformatf("ports %b did not take a request in the first cycle after reset", ~accepted));
      else
        first_accepts = first_accepts + 1;
    end
    bank_was_open = bank_open;

    // the bank side enters and leaves reset on quiet edges
    if (bank_falling) begin
      bank_fall_edges = bank_fall_edges + 1;
      if (bank_fall_edges >= 3 && (test_mode || !host_edge)) begin
        enter_bank_reset();
        bank_falling = 1'b0;
      end
    end
    if (bank_rising) begin
      bank_rise_edges = bank_rise_edges + 1;
      if (bank_rise_edges >= 3 && (test_mode || !host_edge)) begin
        bank_open_edge = edge_count + 1;
        bank_rising    = 1'b0;
      end
    end

    // host port, on host clock edges
    if (host_edge) begin
      if (!host_in_reset && host_release_edges < 100)
        host_release_edges = host_release_edges + 1;
      // The host side sees the bank side in reset on its edges after the clk
      // edge on which the bank side entered it, up to the bank side's opening
      // edge. On the first of them, an access with no response gets exactly
      // one, with host_resp_error, valid from the next host edge, and the bank
      // side never starts it again.
      host_bank_up = edge_count >= bank_open_edge && !(bank_in_reset && bank_reset_edge < edge_count);
      host_open = !host_in_reset && host_release_edges >= 4 && host_bank_up;
      if (host_fall_edges >= 0)
        host_fall_edges = host_fall_edges + 1;
      if (host_bank_was_up && !host_bank_up) begin
        host_fall_edges = 0;
        if (host_expect && !host_resp_valid) begin
          host_must_error = 1'b1;
          host_side_state = HOST_NONE;
        end
      end
      host_bank_was_up = host_bank_up;

      if (!host_open && host_req_ready)
        fail("host port ready while in reset");
      if (host_in_reset && host_resp_valid)
        fail("host response while in reset");
      if (host_open && !host_was_open && host_probe) begin
        if (!(host_req_valid && host_req_ready))
          fail("host port did not take an access in the first cycle after reset");
        else
          first_accepts = first_accepts + 1;
      end
      host_was_open = host_open;

      if (host_resp_valid && host_resp_ready) begin
        if (!host_expect) begin
          fail("host response with no access");
        end else if (host_resp_error) begin
          host_errors = host_errors + 1;
          if (!host_expect_error && !host_must_error)
            fail($sformatf("host access to %h ended with an error", host_addr));
          if (host_must_error)
            host_cuts = host_cuts + 1;
        end else if (host_must_error) begin
          fail($sformatf("host access to %h cut short by a bank side reset ended without an error", host_addr));
        end else if (host_expect_error) begin
          fail($sformatf("host access to %h ended without its error", host_addr));
        end else if (!host_started) begin
          fail($sformatf("host access to %h answered but never run", host_addr));
        end else if (((host_resp_rdata ^ host_expect_data) & host_expect_known) != '0) begin
          fail($sformatf("host read of %h gave %h, expected %h", host_addr, host_resp_rdata, host_expect_data));
        end else if (!host_addr[11] && edge_count - host_accept_edge < host_latency) begin
          host_latency = edge_count - host_accept_edge;
        end
        host_expect     = 1'b0;
        host_must_error = 1'b0;
      end
      if (host_fall_edges == 1) begin
        if (host_must_error && !host_resp_valid)
          fail($sformatf("host access to %h cut short by a bank side reset got no response", host_addr));
        host_fall_edges = -1;
      end

      if (host_req_valid && host_req_ready) begin
        if (host_expect || host_side_state == HOST_WAITING)
          fail("host port took an access before the last one ended");
        host_accepted     = 1'b1;
        host_accesses     = host_accesses + 1;
        host_write        = host_req_write;
        host_addr         = host_req_addr;
        host_wdata        = host_req_wdata;
        host_accept_edge  = edge_count;
        host_last_start   = 32'hffffffff;
        host_expect       = 1'b1;
        host_must_error   = 1'b0;
        host_started      = 1'b0;
        host_expect_error = host_req_addr[11] && host_req_addr[10:0] > 11'd2;
        host_side_state   = host_expect_error ? HOST_NONE : HOST_WAITING;
        host_expect_data  = '0;
        host_expect_known = host_expect_error ? 32'hffffffff : 32'd0;
        host_started      = host_expect_error;
      end
    end
  endtask

  always @(posedge clk)
    if (started)
      clk_edge();

  // stimulus

  bit traffic_on;
  bit offer_all;
  bit host_on;
  int send_percent  [0:PORTS-1];
  int take_percent  [0:PORTS-1];
  int host_percent;
  int host_take_percent;

  // a few words that every port and the host return to, several on one bank
  int hot_words [0:7] = '{5, 13, 21, 29, 100, 101, 518, 1023};

  function automatic int pick_word();
    if ($urandom % 100 < 30)
      return hot_words[$urandom % 8];
    return int'($urandom % WORDS);
  endfunction

  function automatic void new_phase();
    for (int p = 0; p < PORTS; p++) begin
      send_percent[p] = 20 + $urandom % 81;
      case ($urandom % 6)
        0:       take_percent[p] = 0;
        1:       take_percent[p] = 15;
        2:       take_percent[p] = 50;
        default: take_percent[p] = 100;
      endcase
    end
    host_percent      = 10 + $urandom % 60;
    host_take_percent = ($urandom % 4 == 0) ? 30 : 100;
  endfunction

  function automatic void open_all();
    for (int p = 0; p < PORTS; p++)
      take_percent[p] = 100;
    host_take_percent = 100;
  endfunction

  task automatic new_request(int p);
    req_valid[p] = 1'b1;
    req_write[p] = $urandom % 2;
    req_addr[p*ADDR_W +: ADDR_W] = ADDR_W'(pick_word());
    req_wdata[p*64 +: 64] = {$urandom, $urandom};
    req_be[p*8 +: 8] = ($urandom % 5 < 2) ? 8'hff : 8'($urandom);
    req_tag[p*TAG_W +: TAG_W] = TAG_W'($urandom);
  endtask

  task automatic new_host_access();
    int roll;
    roll = $urandom % 100;
    host_req_valid = 1'b1;
    host_req_wdata = $urandom;
    if (enable_all) begin
      host_req_write = 1'b1;
      host_req_addr  = 12'h800;
      host_req_wdata = 32'hff;
    end else if (roll < 70) begin
      host_req_write = $urandom % 2;
      host_req_addr  = {1'b0, 10'(pick_word()), 1'($urandom)};
    end else if (roll < 80) begin
      // port enables, mostly all on
      host_req_write = $urandom % 2;
      host_req_addr  = 12'h800;
      host_req_wdata = ($urandom % 3 == 0) ? 32'($urandom % 256) : 32'hff;
    end else if (roll < 86) begin
      host_req_write = 1'b0;
      host_req_addr  = 12'h801;
    end else if (roll < 97) begin
      host_req_write = $urandom % 4 == 0;
      host_req_addr  = 12'h802;
    end else begin
      host_req_write = $urandom % 2;
      host_req_addr  = 12'h803 + 12'($urandom % 12'h7fc);
    end
  endtask

  // Inputs change on falling edges, clear of every rising edge of both
  // clocks. A request is held until it is taken.
  always @(negedge clk) begin
    if (started) begin
      for (int p = 0; p < PORTS; p++) begin
        if (accepted[p])
          req_valid[p] = 1'b0;
        if (!req_valid[p] && (offer_all || (traffic_on && $urandom % 100 < send_percent[p])))
          new_request(p);
        resp_ready[p] = $urandom % 100 < take_percent[p];
      end
      if (host_edge) begin
        if (host_accepted)
          host_req_valid = 1'b0;
        if (!host_req_valid && (host_probe || (host_on && $urandom % 100 < host_percent)))
          new_host_access();
        host_resp_ready = $urandom % 100 < host_take_percent;
      end
    end
  end

  // resets

  task automatic wait_open();
    do @(posedge clk); while (!(bank_was_open && host_was_open));
    #(period * 0.1);
  endtask

  // a release falls just after a falling clk edge
  task automatic release_point();
    @(negedge clk);
    #(period * 0.05);
  endtask

  task automatic bank_reset(int host_cycles);
    // The fall lands clear of every rising clk edge, because an edge within
    // a setup time of it may or may not count.
    #((50 + $urandom % 900) * 0.001 * period);
    if (verbose)
      $display("bank reset at %0t (edge %0d), %0d responses so far", $realtime, edge_count, responses);
    bank_resets = bank_resets + 1;
    rst_n           = 1'b0;
    bank_falling    = 1'b1;
    bank_fall_edges = 0;

    // every port offers a request until the first cycle after the reset
    offer_all         = 1'b1;
    host_probe        = 1'b1;
    host_resp_ready   = 1'b1;
    host_take_percent = 100;
    repeat (host_cycles * 2) @(posedge clk);
    release_point();
    rst_n           = 1'b1;
    bank_open_edge  = 32'hffffffff;
    bank_rising     = 1'b1;
    bank_rise_edges = 0;
    bank_in_reset   = 1'b0;
    wait_open();
    offer_all  = 1'b0;
    host_probe = 1'b0;
  endtask

  task automatic host_reset(int host_cycles);
    #(($urandom % 1000) * 0.001 * period);
    if (verbose)
      $display("host reset at %0t (edge %0d), %0d host accesses so far", $realtime, edge_count, host_accesses);
    host_resets = host_resets + 1;
    host_rst_n    = 1'b0;
    host_in_reset = 1'b1;
    // the bank side starts a waiting access only up to the next edge
    if (host_side_state == HOST_WAITING)
      host_last_start = edge_count + 1;
    host_expect = 1'b0;

    host_probe = 1'b1;
    repeat (host_cycles * 2) @(posedge clk);
    release_point();
    host_rst_n         = 1'b1;
    host_in_reset      = 1'b0;
    host_release_edges = 0;
    wait_open();
    host_probe = 1'b0;
  endtask

  task automatic run_traffic(int cycles);
    int phase_cycles;
    traffic_on = 1'b1;
    host_on    = 1'b1;
    while (cycles > 0) begin
      phase_cycles = 100 + $urandom % 400;
      new_phase();
      repeat (phase_cycles) @(posedge clk);
      cycles = cycles - phase_cycles;
    end
  endtask

  function automatic bit quiet();
    if (req_valid != '0 || host_req_valid || host_expect || host_side_state == HOST_WAITING)
      return 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (expect_size[p] != 0 || head_valid[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // Stop new requests, turn every port back on, and wait until every
  // response owed has been taken.
  task automatic drain();
    int waited;
    traffic_on = 1'b0;
    host_on    = 1'b0;
    open_all();
    wait (!host_req_valid && !host_expect);
    enable_all = 1'b1;
    host_probe = 1'b1;
    wait (host_req_valid);
    host_probe = 1'b0;
    enable_all = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited = waited + 1;
    end while (!quiet() && waited < 3000);
    if (waited >= 3000)
      fail("responses still owed after 3000 cycles with every channel open");
  endtask

  // clock, watchdog and test sequence

  initial begin
    wait (period > 0);
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    wait (period > 0 && traffic_cycles > 0);
    #((2.0 * traffic_cycles + 20000.0) * period);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))       test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))            seed = 1;
    if (!$value$plusargs("test_mode=%d", test_mode_arg)) test_mode_arg = 0;
    if (!$value$plusargs("cycles=%d", traffic_cycles)) traffic_cycles = 12000;
    if (!$value$plusargs("period_ns=%f", period))     period = 1.0;
    if (!$value$plusargs("verbose=%d", verbose))      verbose = 0;
    void'($urandom(seed));
    $display("test %s seed %0d test_mode %0d period %0.3f ns", test_name, seed, test_mode_arg, period);

    errors = 0;
    edge_count = 0;
    request_latency = 32'hffffffff;
    host_latency    = 32'hffffffff;
    log_next = 0;
    for (int i = 0; i < LOG; i++)
      log_edge[i] = 0;
    for (int w = 0; w < WORDS; w++)
      memory_known[w] = '0;
    reset_banks_model();
    host_side_state = HOST_NONE;
    host_expect     = 1'b0;
    bank_in_reset   = 1'b1;
    bank_falling    = 1'b0;
    bank_rising     = 1'b0;
    bank_reset_edge = 0;
    host_bank_was_up = 1'b0;
    host_fall_edges = -1;
    host_must_error = 1'b0;
    host_in_reset   = 1'b1;
    host_release_edges = 0;
    bank_was_open      = 1'b0;
    host_was_open      = 1'b0;
    enable_all         = 1'b0;
    traffic_on = 1'b0;
    host_on    = 1'b0;
    offer_all  = 1'b0;
    host_probe = 1'b0;
    new_phase();

    // power-on reset of both sides
    repeat (6) @(posedge clk);
    started = 1'b1;
    offer_all = 1'b1;
    host_probe = 1'b1;
    repeat (4) @(posedge clk);
    release_point();
    rst_n = 1'b1;
    bank_open_edge  = 32'hffffffff;
    bank_rising     = 1'b1;
    bank_rise_edges = 0;
    bank_in_reset  = 1'b0;
    host_rst_n     = 1'b1;
    host_in_reset  = 1'b0;
    wait_open();
    offer_all  = 1'b0;
    host_probe = 1'b0;

    // In the resets test, rounds of traffic each end with one reset alone,
    // of random length, and every fourth round drains the block first.
    if (test_name == "resets") begin
      for (int round = 0; round * 1500 < traffic_cycles; round++) begin
        run_traffic(500 + $urandom % 2000);
        if (round % 4 == 3)
          drain();
        if ($urandom % 2)
          bank_reset(2 + $urandom % 8);
        else
          host_reset(2 + $urandom % 8);
      end
      run_traffic(1000);
    end else begin
      run_traffic(traffic_cycles);
    end
    drain();

    $display("bank resets %0d, host resets %0d, shortest request to response %0d clk cycles, shortest window access %0d clk cycles",
             bank_resets, host_resets, request_latency, host_latency);
    $display("responses %0d, reads of known data %0d, host accesses %0d (%0d errors, %0d cut short by bank resets), requests dropped by bank resets %0d",
             responses, reads_checked, host_accesses, host_errors, host_cuts, reset_losses);
    $display("lost arbitrations %0d, same-address meetings %0d, host meetings %0d, partial writes %0d, write-back waits %0d",
             port_conflicts, address_meets, host_meets, partial_writes, write_back_waits);
    $display("port-cycles with every response slot owed %0d, offers to disabled ports %0d, first-cycle accesses %0d, errors %0d",
             full_ports, disabled_offers, first_accepts, errors);
    $display("FIGURE cycles %0d", edge_count);
    if (reads_checked < responses / 8)
      fail("too few reads of known data were checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
