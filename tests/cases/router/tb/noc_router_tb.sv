// Self-checking testbench of noc_router against a packet-level reference model
`timescale 1ns/1ps

module noc_router_tb;

`ifdef NOC_REDUCED
  localparam FLIT_W = 16;
  localparam NUM_VC = 2;
  localparam VC_W   = 1;
  localparam DEPTH  = 2;
  localparam REGION = 128;
  localparam INJECT_BANKS     = 1;
  localparam SUSTAINED_FLITS  = 16;
  localparam SUSTAINED_CYCLES = 44;
`else
  localparam FLIT_W = 56;
  localparam NUM_VC = 4;
  localparam VC_W   = 2;
  localparam DEPTH  = 4;
  localparam REGION = 256;
  localparam INJECT_BANKS     = 2;
  localparam SUSTAINED_FLITS  = 32;
  localparam SUSTAINED_CYCLES = 38;
`endif

  localparam LOCAL       = 4;
  localparam SEQ_W       = (FLIT_W - 11 < 16) ? FLIT_W - 11 : 16;
  localparam FILL_W      = FLIT_W - 11 - SEQ_W;
  localparam MAX_PACKETS = 1 << 17;
  localparam QUEUES      = 5 * NUM_VC * 5;

  localparam [1:0] KIND_BODY = 2'b00;
  localparam [1:0] KIND_HEAD = 2'b01;
  localparam [1:0] KIND_TAIL = 2'b10;
  localparam [1:0] KIND_CUT  = 2'b11;

  // packet states
  localparam CREATED   = 0;
  localparam PENDING   = 1;
  localparam UNCERTAIN = 2;
  localparam DONE      = 3;
  localparam LOST      = 4;
  localparam DEAD      = 5;

  // run settings
  string test_name;
  int    seed;
  int    bringup_mode;
  real   net_period;
  real   core_period;
  int    traffic_cycles;
  bit    rate_run;
  int    rate_edges;
  int    next_link_output;
  int    eject_length;
  logic [2:0] here_x;
  logic [2:0] here_y;

  // clocks
  logic net_clk  = 1'b0;
  logic core_clk = 1'b0;
  logic net_side_clk;
  logic clocks_on = 1'b0;
  realtime last_core_edge;
  realtime last_net_edge;

  // DUT ports
  logic              net_rst_n  = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              bringup;
  logic              in_valid  [0:3];
  logic [VC_W-1:0]   in_vc     [0:3];
  logic [FLIT_W-1:0] in_flit   [0:3];
  logic [NUM_VC-1:0] in_credit [0:3];
  logic              out_valid [0:3];
  logic [VC_W-1:0]   out_vc    [0:3];
  logic [FLIT_W-1:0] out_flit  [0:3];
  logic [NUM_VC-1:0] out_credit[0:3];
  logic              inj_valid;
  logic              inj_ready;
  logic [FLIT_W-1:0] inj_flit;
  logic              ej_valid;
  logic              ej_ready;
  logic [FLIT_W-1:0] ej_flit;

  noc_router dut (
    .net_clk      (net_clk),
    .core_clk     (core_clk),
    .net_rst_n    (net_rst_n),
    .core_rst_n   (core_rst_n),
    .bringup      (bringup),
    .node_x       (here_x),
    .node_y       (here_y),
    .n_in_valid   (in_valid[0]),
    .n_in_vc      (in_vc[0]),
    .n_in_flit    (in_flit[0]),
    .n_in_credit  (in_credit[0]),
    .n_out_valid  (out_valid[0]),
    .n_out_vc     (out_vc[0]),
    .n_out_flit   (out_flit[0]),
    .n_out_credit (out_credit[0]),
    .e_in_valid   (in_valid[1]),
    .e_in_vc      (in_vc[1]),
    .e_in_flit    (in_flit[1]),
    .e_in_credit  (in_credit[1]),
    .e_out_valid  (out_valid[1]),
    .e_out_vc     (out_vc[1]),
    .e_out_flit   (out_flit[1]),
    .e_out_credit (out_credit[1]),
    .s_in_valid   (in_valid[2]),
    .s_in_vc      (in_vc[2]),
    .s_in_flit    (in_flit[2]),
    .s_in_credit  (in_credit[2]),
    .s_out_valid  (out_valid[2]),
    .s_out_vc     (out_vc[2]),
    .s_out_flit   (out_flit[2]),
    .s_out_credit (out_credit[2]),
    .w_in_valid   (in_valid[3]),
    .w_in_vc      (in_vc[3]),
    .w_in_flit    (in_flit[3]),
    .w_in_credit  (in_credit[3]),
    .w_out_valid  (out_valid[3]),
    .w_out_vc     (out_vc[3]),
    .w_out_flit   (out_flit[3]),
    .w_out_credit (out_credit[3]),
    .inj_valid    (inj_valid),
    .inj_ready    (inj_ready),
    .inj_flit     (inj_flit),
    .ej_valid     (ej_valid),
    .ej_ready     (ej_ready),
    .ej_flit      (ej_flit)
  );

  // reference model: packet records and per-stream order
  int unsigned packet_source [0:MAX_PACKETS-1];
  int unsigned packet_vc     [0:MAX_PACKETS-1];
  int unsigned packet_seq    [0:MAX_PACKETS-1];
  int unsigned packet_dest_x [0:MAX_PACKETS-1];
  int unsigned packet_dest_y [0:MAX_PACKETS-1];
  int unsigned packet_output [0:MAX_PACKETS-1];
  int unsigned packet_length [0:MAX_PACKETS-1];
  int unsigned packet_state  [0:MAX_PACKETS-1];
  int          packet_count;
  int unsigned next_seq [0:4];

  // Expected order of packets for each (source, VC, output), in ring
  // buffers. Queues in an array lose elements pushed from a function in
  // this Verilator (5.046).
  localparam STREAM_CAPACITY = 4096;
  int stream_entry [0:QUEUES-1][0:STREAM_CAPACITY-1];
  int stream_first [0:QUEUES-1];
  int stream_size  [0:QUEUES-1];

  int errors;
  int pending_certain;
  int delivered;
  int delivered_cut;
  int lost_uncertain;

  function automatic int stream_of(int source, int vc, int output_port);
    return (source * NUM_VC + vc) * 5 + output_port;
  endfunction

  function automatic int route_of(int dest_x, int dest_y);
    if (dest_x > here_x) return 1;
    if (dest_x < here_x) return 3;
    if (dest_y > here_y) return 0;
    if (dest_y < here_y) return 2;
    return LOCAL;
  endfunction

  function automatic longint unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    longint unsigned x;
    x = {32'h0, a} * 64'h9E3779B97F4A7C15 ^ {32'h0, b} * 64'hC2B2AE3D27D4EB4F ^ {32'h0, c} * 64'h165667B19E3779F9;
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    return x ^ (x >> 32);
  endfunction

  function automatic logic [FLIT_W-1:0] flit_of(int id, int index);
    logic [63:0] word;
    logic [63:0] hash;
    logic [63:0] seq_mask;
    logic [63:0] fill_mask;
    hash = mix(packet_source[id], packet_seq[id], index);
    seq_mask  = (64'd1 << SEQ_W) - 1;
    fill_mask = (64'd1 << FILL_W) - 1;
    if (index == 0) begin
      word = ({62'd0, KIND_HEAD} << (FLIT_W - 2))
           | ({61'd0, packet_dest_x[id][2:0]} << (FLIT_W - 5))
           | ({61'd0, packet_dest_y[id][2:0]} << (FLIT_W - 8))
           | ({61'd0, packet_source[id][2:0]} << (FLIT_W - 11))
           | (({32'd0, packet_seq[id]} & seq_mask) << FILL_W)
           | (hash & fill_mask);
    end else begin
      word = ({62'd0, (index == packet_length[id] - 1) ? KIND_TAIL : KIND_BODY} << (FLIT_W - 2))
           | (hash & ((64'd1 << (FLIT_W - 2)) - 1));
    end
    return word[FLIT_W-1:0];
  endfunction

  function automatic bit head_expected(int id);
    int queue;
    for (int vc = 0; vc < NUM_VC; vc = vc + 1) begin
      queue = stream_of(packet_source[id], vc, packet_output[id]);
      for (int position = 0; position < stream_size[queue]; position = position + 1)
        if (flit_of(stream_at(queue, position), 0) == flit_of(id, 0))
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // a destination that XY routing sends to this output
  function automatic void aim(int id, int output_port);
    int unsigned x;
    int unsigned y;
    x = here_x;
    y = here_y;
    case (output_port)
      0:       y = here_y + 1 + $urandom % (7 - here_y);
      1:       x = here_x + 1 + $urandom % (7 - here_x);
      2:       y = $urandom % here_y;
      3:       x = $urandom % here_x;
      default: ;
    endcase
    packet_dest_x[id] = x;
    packet_dest_y[id] = y;
    packet_output[id] = output_port;
  endfunction

  // In the rate runs the core sends packets of 2 to 4 flits to the four link
  // outputs in turn, and the link inputs send to the core once eject_length
  // is set. Link packets before that (the reset probes) go straight across.
  function automatic void rate_destination(int id, int source);
    if (source == LOCAL) begin
      aim(id, next_link_output);
      next_link_output = (next_link_output + 1) % 4;
      packet_length[id] = 2 + $urandom % 3;
    end else if (eject_length > 0) begin
      aim(id, LOCAL);
      packet_length[id] = eject_length;
    end else begin
      aim(id, (source + 2) % 4);
      packet_length[id] = 2 + $urandom % 3;
    end
  endfunction

  function automatic int new_packet(int source);
    int id;
    int unsigned roll;
    id = packet_count;
    if (id >= MAX_PACKETS) begin
      $display("ERROR packet table full");
      $display("BENCH FAIL");
      $finish;
    end
    packet_count = packet_count + 1;
    roll = $urandom % 100;
    packet_source[id] = source;
    packet_seq[id]    = next_seq[source];
    next_seq[source]  = next_seq[source] + 1;
    if (rate_run) begin
      rate_destination(id, source);
    end else begin
      // a quarter of the packets end here, the rest anywhere in an 8 x 8 mesh
      if (roll < 25) begin
        packet_dest_x[id] = here_x;
        packet_dest_y[id] = here_y;
      end else begin
        packet_dest_x[id] = $urandom % 8;
        packet_dest_y[id] = $urandom % 8;
      end
      packet_output[id] = route_of(packet_dest_x[id], packet_dest_y[id]);
      packet_length[id] = ($urandom % 8 == 0) ? 2 + $urandom % 14 : 2 + $urandom % 4;
    end
    packet_state[id]  = CREATED;
    // Narrow heads repeat their tag, so skip tags whose head is still
    // expected on this source and output, and draw another destination
    // once every tag is taken.
    for (int tries = 1; head_expected(id); tries = tries + 1) begin
      if (tries % (1 << SEQ_W) == 0 && rate_run) begin
        aim(id, packet_output[id]);
      end else if (tries % (1 << SEQ_W) == 0) begin
        packet_dest_x[id] = $urandom % 8;
        packet_dest_y[id] = $urandom % 8;
        packet_output[id] = route_of(packet_dest_x[id], packet_dest_y[id]);
      end
      packet_seq[id]   = next_seq[source];
      next_seq[source] = next_seq[source] + 1;
    end
    return id;
  endfunction

  function automatic int stream_at(int queue, int position);
    return stream_entry[queue][(stream_first[queue] + position) % STREAM_CAPACITY];
  endfunction

  function automatic int stream_pop(int queue);
    int id;
    id = stream_entry[queue][stream_first[queue]];
    stream_first[queue] = (stream_first[queue] + 1) % STREAM_CAPACITY;
    stream_size[queue]  = stream_size[queue] - 1;
    return id;
  endfunction

  function automatic void enqueue(int id, int vc);
    int queue;
    packet_vc[id]    = vc;
    packet_state[id] = PENDING;
    pending_certain  = pending_certain + 1;
    queue = stream_of(packet_source[id], vc, packet_output[id]);
    if (stream_size[queue] == STREAM_CAPACITY) begin
      $display("ERROR stream %0d full", queue);
      $display("BENCH FAIL");
      $finish;
    end
    stream_entry[queue][(stream_first[queue] + stream_size[queue]) % STREAM_CAPACITY] = id;
    stream_size[queue] = stream_size[queue] + 1;
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_packet(int id, bit cut);
    if (packet_state[id] == PENDING)
      pending_certain = pending_certain - 1;
    packet_state[id] = DONE;
    delivered = delivered + 1;
    if (cut)
      delivered_cut = delivered_cut + 1;
  endfunction

  // Take the packet with this head from the front of a stream.
  // Uncertain packets ahead of it count as lost; a certain one stops the
  // search, since the router keeps each stream in order.
  function automatic int take_from_stream(int queue, logic [FLIT_W-1:0] head, bit commit);
    int position;
    int id;
    position = 0;
    while (position < stream_size[queue]) begin
      id = stream_at(queue, position);
      if (flit_of(id, 0) == head) begin
        if (commit) begin
          repeat (position) begin
            packet_state[stream_pop(queue)] = LOST;
            lost_uncertain = lost_uncertain + 1;
          end
          void'(stream_pop(queue));
        end
        return id;
      end
      if (packet_state[id] != UNCERTAIN)
        return -1;
      position = position + 1;
    end
    return -1;
  endfunction

  // output checkers, one wormhole state per (output, VC)
  int output_packet [0:4][0:NUM_VC-1];
  int output_index  [0:4][0:NUM_VC-1];
  int eject_packet;
  int eject_index;

  function automatic int head_source(logic [FLIT_W-1:0] flit);
    return int'(flit[FLIT_W-9 -: 3]);
  endfunction

  function automatic int unsigned head_seq(logic [FLIT_W-1:0] flit);
    return int'(flit[FLIT_W-12 -: SEQ_W]);
  endfunction

  function automatic void check_body(int id, int index, logic [FLIT_W-1:0] flit,
                                     output bit finished);
    logic [FLIT_W-1:0] expected;
    finished = 1'b0;
    if (flit[FLIT_W-1 -: 2] == KIND_CUT) begin
      if (packet_state[id] != UNCERTAIN)
        fail($sformatf("packet %0d from port %0d cut without a reset", id, packet_source[id]));
      if (flit != {KIND_CUT, {(FLIT_W-2){1'b0}}})
        fail($sformatf("cut tail of packet %0d is %h", id, flit));
      finish_packet(id, 1'b1);
      finished = 1'b1;
      return;
    end
    expected = flit_of(id, index);
    if (flit !== expected)
      fail($sformatf("packet %0d flit %0d is %h, expected %h", id, index, flit, expected));
    if (index == packet_length[id] - 1) begin
      finish_packet(id, 1'b0);
      finished = 1'b1;
    end
  endfunction

  function automatic void check_output(int port, int vc, logic [FLIT_W-1:0] flit);
    int id;
    bit finished;
    if (output_packet[port][vc] < 0) begin
      if (flit[FLIT_W-1 -: 2] != KIND_HEAD) begin
        fail($sformatf("output %0d VC %0d: flit %h with no head", port, vc, flit));
        return;
      end
      if (head_source(flit) > 4) begin
        fail($sformatf("output %0d: head %h with no source", port, flit));
        return;
      end
      id = take_from_stream(stream_of(head_source(flit), vc, port), flit, 1'b1);
      if (id < 0) begin
        fail($sformatf("output %0d VC %0d: unexpected or reordered head %h (source %0d, tag %0d)",
                       port, vc, flit, head_source(flit), head_seq(flit)));
        return;
      end
      if (flit !== flit_of(id, 0))
        fail($sformatf("packet %0d head is %h, expected %h", id, flit, flit_of(id, 0)));
      output_packet[port][vc] = id;
      output_index[port][vc]  = 1;
    end else begin
      id = output_packet[port][vc];
      check_body(id, output_index[port][vc], flit, finished);
      output_index[port][vc] = output_index[port][vc] + 1;
      if (finished)
        output_packet[port][vc] = -1;
    end
  endfunction

  function automatic void check_eject(logic [FLIT_W-1:0] flit);
    int id;
    int vc;
    bit finished;
    if (eject_packet < 0) begin
      if (flit[FLIT_W-1 -: 2] != KIND_HEAD) begin
        fail($sformatf("ejection: flit %h with no head", flit));
        return;
      end
      if (head_source(flit) > 4) begin
        fail($sformatf("ejection: head %h with no source", flit));
        return;
      end
      id = -1;
      for (vc = 0; vc < NUM_VC && id < 0; vc = vc + 1)
        if (take_from_stream(stream_of(head_source(flit), vc, LOCAL), flit, 1'b0) >= 0)
          id = take_from_stream(stream_of(head_source(flit), vc, LOCAL), flit, 1'b1);
      if (id < 0) begin
        fail($sformatf("ejection: unexpected or reordered head %h (source %0d, tag %0d)",
                       flit, head_source(flit), head_seq(flit)));
        return;
      end
      if (flit !== flit_of(id, 0))
        fail($sformatf("packet %0d head is %h, expected %h", id, flit, flit_of(id, 0)));
      eject_packet = id;
      eject_index  = 1;
    end else begin
      check_body(eject_packet, eject_index, flit, finished);
      eject_index = eject_index + 1;
      if (finished)
        eject_packet = -1;
    end
  endfunction

  // every packet still inside the block is lost with a network reset
  function automatic void network_reset_model();
    int queue;
    int id;
    for (queue = 0; queue < QUEUES; queue = queue + 1)
      while (stream_size[queue] > 0) begin
        id = stream_pop(queue);
        if (packet_state[id] == PENDING)
          pending_certain = pending_certain - 1;
        packet_state[id] = DEAD;
      end
    for (int port = 0; port < 5; port = port + 1)
      for (int vc = 0; vc < NUM_VC; vc = vc + 1) begin
        id = output_packet[port][vc];
        if (id >= 0) begin
          if (packet_state[id] == PENDING)
            pending_certain = pending_certain - 1;
          packet_state[id] = DEAD;
        end
        output_packet[port][vc] = -1;
      end
    if (eject_packet >= 0) begin
      if (packet_state[eject_packet] == PENDING)
        pending_certain = pending_certain - 1;
      packet_state[eject_packet] = DEAD;
    end
    eject_packet = -1;
  endfunction

  // A core reset may cut or drop packets to and from the local port.
  function automatic void core_reset_model();
    int queue;
    int position;
    int id;
    for (queue = 0; queue < QUEUES; queue = queue + 1)
      for (position = 0; position < stream_size[queue]; position = position + 1) begin
        id = stream_at(queue, position);
        if (packet_state[id] == PENDING &&
            (packet_source[id] == LOCAL || packet_output[id] == LOCAL)) begin
          packet_state[id] = UNCERTAIN;
          pending_certain  = pending_certain - 1;
        end
      end
    // packets on their way out of the network ports keep their state
    for (int port = 0; port < 4; port = port + 1)
      for (int vc = 0; vc < NUM_VC; vc = vc + 1) begin
        id = output_packet[port][vc];
        if (id >= 0 && packet_state[id] == PENDING && packet_source[id] == LOCAL) begin
          packet_state[id] = UNCERTAIN;
          pending_certain  = pending_certain - 1;
        end
      end
    if (eject_packet >= 0 && packet_state[eject_packet] == PENDING) begin
      packet_state[eject_packet] = UNCERTAIN;
      pending_certain = pending_certain - 1;
    end
    eject_packet = -1;
  endfunction

  // traffic settings, changed in phases
  bit generate_on;
  int send_percent   [0:3];
  int credit_percent [0:3];
  int inject_percent;
  int eject_percent;

  function automatic void new_phase(bit heavy);
    for (int port = 0; port < 4; port = port + 1) begin
      send_percent[port]   = heavy ? 70 + $urandom % 31 : 10 + $urandom % 60;
      case ($urandom % 4)
        0:       credit_percent[port] = 0;
        1:       credit_percent[port] = 10;
        default: credit_percent[port] = 50 + $urandom % 51;
      endcase
    end
    inject_percent = heavy ? 80 : 20 + $urandom % 70;
    case ($urandom % 4)
      0:       eject_percent = 0;
      1:       eject_percent = 20;
      default: eject_percent = 60 + $urandom % 41;
    endcase
  endfunction

  function automatic void open_all();
    for (int port = 0; port < 4; port = port + 1)
      credit_percent[port] = 100;
    eject_percent = 100;
  endfunction

  // rate measurements
  bit    eject_feed;
  int    core_edge_count;
  bit    inject_window;
  int    inject_edges;
  int    inject_low;
  int    inject_taken;
  int    inject_sent;
  string inject_trace;
  bit    eject_window;
  int    eject_flits;
  int    eject_first;
  int    eject_last;
  string eject_trace;

  // network side: neighbour routers on the four link ports
  int  sender_credits [0:3][0:NUM_VC-1];
  int  sender_packet  [0:3][0:NUM_VC-1];
  int  sender_index   [0:3][0:NUM_VC-1];
  int  receiver_fill  [0:3][0:NUM_VC-1];

  // Reset probes. A probe state is 1 while the reset input is low and 2
  // from its release, while the edges after the release are counted.
  int  net_probe_state;
  int  net_release_edges;
  int  core_probe_state;
  // core edges since a fall of core_rst_n alone, or -1 while the core side
  // is cleared at once (network reset) or out of reset
  int  core_fall_edges = -1;
  int  core_release_edges;

  // nothing is judged until the resets have reached every flop
  bit  started = 1'b0;

  function automatic void reset_links();
    for (int port = 0; port < 4; port = port + 1)
      for (int vc = 0; vc < NUM_VC; vc = vc + 1) begin
        sender_credits[port][vc] = DEPTH;
        sender_packet[port][vc]  = -1;
        sender_index[port][vc]   = 0;
        receiver_fill[port][vc]  = 0;
      end
  endfunction

  // a head with source 7, which no checker accepts
  function automatic logic [FLIT_W-1:0] refused_flit(int port);
    logic [FLIT_W-1:0] flit;
    flit = '0;
    flit[FLIT_W-1 -: 2] = KIND_HEAD;
    flit[FLIT_W-9 -: 3] = 3'd7;
    flit[FLIT_W-8 -: 3] = port[2:0];
    return flit;
  endfunction

  task automatic network_edge();
    int vc;
    int start;
    int id;
    bit in_reset;
    int unsigned credit_bits;

    if (net_probe_state == 2)
      net_release_edges = net_release_edges + 1;
    in_reset = net_probe_state == 1 || (net_probe_state == 2 && net_release_edges <= 2);

    // outputs of the block
    for (int port = 0; port < 4; port = port + 1) begin
      if (in_reset && (out_valid[port] || in_credit[port] != '0))
        fail($sformatf("link port %0d active in network reset", port));
      if (out_valid[port] && !in_reset) begin
        vc = int'(out_vc[port]);
        if (receiver_fill[port][vc] >= DEPTH)
          fail($sformatf("output %0d VC %0d sent without credit", port, vc));
        receiver_fill[port][vc] = receiver_fill[port][vc] + 1;
        if (inject_window)
          inject_sent = inject_sent + 1;
        check_output(port, vc, out_flit[port]);
      end
      for (vc = 0; vc < NUM_VC; vc = vc + 1)
        if (in_credit[port][vc] && !in_reset) begin
          sender_credits[port][vc] = sender_credits[port][vc] + 1;
          if (sender_credits[port][vc] > DEPTH)
            fail($sformatf("input %0d VC %0d returned a credit it never took", port, vc));
        end
    end

    // credits back to the block
    for (int port = 0; port < 4; port = port + 1) begin
      credit_bits = 0;
      for (vc = 0; vc < NUM_VC; vc = vc + 1)
        if (!in_reset && receiver_fill[port][vc] > 0 && $urandom % 100 < credit_percent[port]) begin
          receiver_fill[port][vc] = receiver_fill[port][vc] - 1;
          credit_bits = credit_bits | (1 << vc);
        end
      out_credit[port] <= credit_bits[NUM_VC-1:0];
    end

    // link packets to the core, one at a time on each link input
    if (eject_feed)
      for (int port = 0; port < 4; port = port + 1) begin
        vc = port % NUM_VC;
        if (sender_packet[port][vc] < 0) begin
          id = new_packet(port);
          enqueue(id, vc);
          sender_packet[port][vc] = id;
          sender_index[port][vc]  = 0;
        end
      end

    // flits into the block, sampled on the next edge
    for (int port = 0; port < 4; port = port + 1) begin
      in_valid[port] <= 1'b0;
      if (net_probe_state == 1 || (net_probe_state == 2 && net_release_edges < 2)) begin
        // offered while the router is in reset: must be refused
        in_valid[port] <= 1'b1;
        in_vc[port]    <= '0;
        in_flit[port]  <= refused_flit(port);
      end else if (net_probe_state == 2 && net_release_edges == 2) begin
        // offered for the first edge out of reset: must be taken
        id = new_packet(port);
        enqueue(id, 0);
        sender_packet[port][0]  = id;
        sender_index[port][0]   = 1;
        sender_credits[port][0] = sender_credits[port][0] - 1;
        in_valid[port] <= 1'b1;
        in_vc[port]    <= '0;
        in_flit[port]  <= flit_of(id, 0);
      end else if (net_probe_state == 0 && $urandom % 100 < send_percent[port]) begin
        start = $urandom % NUM_VC;
        for (int step = 0; step < NUM_VC; step = step + 1) begin
          vc = (start + step) % NUM_VC;
          if (sender_credits[port][vc] > 0 &&
              (sender_packet[port][vc] >= 0 || (generate_on && !rate_run))) begin
            if (sender_packet[port][vc] < 0) begin
              id = new_packet(port);
              enqueue(id, vc);
              sender_packet[port][vc] = id;
              sender_index[port][vc]  = 0;
            end
            id = sender_packet[port][vc];
            in_valid[port] <= 1'b1;
            in_vc[port]    <= vc[VC_W-1:0];
            in_flit[port]  <= flit_of(id, sender_index[port][vc]);
            sender_credits[port][vc] = sender_credits[port][vc] - 1;
            sender_index[port][vc]   = sender_index[port][vc] + 1;
            if (sender_index[port][vc] == int'(packet_length[id]))
              sender_packet[port][vc] = -1;
            break;
          end
        end
      end
    end
    if (net_probe_state == 2 && net_release_edges == 2)
      net_probe_state = 0;
  endtask

  always @(posedge net_side_clk) begin
    last_net_edge = $realtime;
    if (started)
      network_edge();
  end

  // core side: injection and ejection
  int  inject_packet;
  int  inject_index;
  int  inject_next_vc;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    if (started)
      core_edge();
  end

  task automatic core_edge();
    bit in_reset;
    bit closed;
    bit taken;

    if (core_probe_state == 2)
      core_release_edges = core_release_edges + 1;
    if (core_probe_state == 1 && core_fall_edges >= 0 && core_fall_edges < 100)
      core_fall_edges = core_fall_edges + 1;
    // The flits that the ports pass from the fall on are lost. The core side
    // samples a core reset and enters it on edge 2 after the fall, so the
    // ports are closed from edge 3 on; a network reset closes them at once.
    in_reset = core_probe_state == 1 || (core_probe_state == 2 && core_release_edges <= 2);
    closed   = core_probe_state == 1 ? (core_fall_edges < 0 || core_fall_edges >= 3) : in_reset;
    taken = inj_valid && inj_ready;
    core_edge_count = core_edge_count + 1;

    // injection rate from edge 3 after the resets, with inj_valid held high
    if (rate_run && test_name == "inject_rate" && core_probe_state == 2 && core_release_edges == 3)
      inject_window = 1'b1;
    if (inject_window) begin
      if (!inj_valid)
        fail("inj_valid low in the injection rate window");
      if (inj_valid && !inj_ready)
        inject_low = inject_low + 1;
      if (taken)
        inject_taken = inject_taken + 1;
      if (inject_edges < 30)
        inject_trace = {inject_trace, inj_ready ? "1" : "0"};
      inject_edges = inject_edges + 1;
      if (inject_edges == rate_edges)
        inject_window = 1'b0;
    end

    // ejection rate from the first flit taken
    if (eject_window) begin
      if (ej_valid && ej_ready) begin
        if (eject_flits == 0)
          eject_first = core_edge_count;
        eject_flits = eject_flits + 1;
        eject_last  = core_edge_count;
      end
      if (eject_flits > 0 && eject_trace.len() < 30)
        eject_trace = {eject_trace, ej_valid ? "1" : "0"};
    end

    // ejection
    if (closed && ej_valid)
      fail("ej_valid high in reset");
    if (ej_valid && ej_ready && !in_reset)
      check_eject(ej_flit);
    ej_ready <= $urandom % 100 < eject_percent;

    // injection
    if (closed && inj_ready)
      fail("inj_ready high in reset");
    if (core_probe_state == 2 && core_release_edges == 3) begin
      if (!taken)
        fail("injection refused on the third edge after the reset ended");
      core_probe_state = 0;
    end
    if (taken && !in_reset) begin
      // a body flit after a network reset belongs to a removed packet
      if (inject_index == 0) begin
        enqueue(inject_packet, inject_next_vc);
        inject_next_vc = (inject_next_vc + 1) % NUM_VC;
      end
      inject_index = inject_index + 1;
      if (inject_index == int'(packet_length[inject_packet]))
        inject_packet = -1;
    end

    // next flit, held until taken
    if (!(inj_valid && !taken)) begin
      if (inject_packet < 0 && (generate_on || core_probe_state != 0)) begin
        inject_packet = new_packet(LOCAL);
        inject_index  = 0;
      end
      if (inject_packet >= 0 && (core_probe_state != 0 || $urandom % 100 < inject_percent)) begin
        inj_valid <= 1'b1;
        inj_flit  <= flit_of(inject_packet, inject_index);
      end else begin
        inj_valid <= 1'b0;
      end
    end
  endtask

  // Release a reset just after a falling edge of its own clock, and clear of
  // the core clock's rising edge, so that the edge counts are exact.
  task automatic release_point(input bit network);
    realtime next_core;
    if (network)
      @(negedge net_side_clk);
    else
      @(negedge core_clk);
    #0.05;
    next_core = last_core_edge + core_period;
    if (next_core - $realtime < 0.1 && next_core - $realtime > -0.1)
      #0.2;
  endtask

  task automatic network_reset(input int cycles);
    #($urandom % 1000 * 0.001 * net_period);
    $display("network reset at %0t, %0d packets so far", $realtime, packet_count);
    net_rst_n        = 1'b0;
    net_probe_state  = 1;
    core_probe_state = 1;
    network_reset_model();
    reset_links();
    inject_next_vc = 0;
    repeat (cycles) @(posedge net_side_clk);
    release_point(1'b1);
    net_rst_n          = 1'b1;
    net_release_edges  = 0;
    core_release_edges = 0;
    net_probe_state    = 2;
    core_probe_state   = 2;
    wait (net_probe_state == 0 && core_probe_state == 0);
  endtask

  function automatic bit near_edge(realtime network_period);
    return $realtime - last_net_edge < 0.1 || last_net_edge + network_period - $realtime < 0.1 ||
           $realtime - last_core_edge < 0.1 || last_core_edge + core_period - $realtime < 0.1;
  endfunction

  // Both sides of the NI sample core_rst_n, so the fall is kept clear of the
  // rising edges of both clocks, and the edges after it are exact.
  task automatic core_reset(input int cycles);
    realtime network_period;
    #($urandom % 1000 * 0.001 * core_period);
    network_period = bringup ? core_period : net_period;
    for (int tries = 0; tries < 50 && near_edge(network_period); tries++)
      #0.07;
    if (near_edge(network_period))
      fail("no core reset point clear of both clocks' edges");
    $display("core reset at %0t, %0d packets so far", $realtime, packet_count);
    core_rst_n       = 1'b0;
    core_probe_state = 1;
    core_fall_edges  = 0;
    core_reset_model();
    inject_next_vc = 0;
    // the core is reset too, and starts again with a new packet
    if (inject_packet >= 0 && inject_index > 0) begin
      if (packet_state[inject_packet] == PENDING)
        pending_certain = pending_certain - 1;
      packet_state[inject_packet] = UNCERTAIN;
      inject_packet = -1;
    end
    repeat (cycles) @(posedge core_clk);
    release_point(1'b0);
    core_rst_n         = 1'b1;
    core_release_edges = 0;
    core_probe_state   = 2;
    core_fall_edges    = -1;
    wait (core_probe_state == 0);
  endtask

  task automatic run_traffic(input int cycles);
    int phase_cycles;
    generate_on = 1'b1;
    while (cycles > 0) begin
      phase_cycles = 200 + $urandom % 600;
      new_phase($urandom % 3 == 0);
      repeat (phase_cycles) @(posedge core_clk);
      cycles = cycles - phase_cycles;
    end
  endtask

  // Injection rate. The core has held inj_valid high from edge 3 after the
  // resets, and the link partners return every credit in the next cycle.
  task automatic run_inject_rate();
    int allowed;
    wait (inject_edges == rate_edges);
    generate_on = 1'b0;
    // one lost cycle with two banks, and with one bank a flit every other edge
    allowed = (INJECT_BANKS == 2) ? 1 : rate_edges / 2 + 1;
    $display("injection: inj_ready low on %0d of %0d core edges from edge 3 (allowed %0d), %0d flits taken, %0.3f a cycle",
             inject_low, inject_edges, allowed, inject_taken, real'(inject_taken) / inject_edges);
    $display("injection: link outputs sent %0d flits in the same time, inj_ready on edges 3 to 32: %s",
             inject_sent, inject_trace);
    if (inject_low > allowed)
      fail($sformatf("inj_ready low on %0d core edges, more than %0d", inject_low, allowed));
  endtask

  // Wait for the link senders to send every flit, with a time-out
  task automatic wait_senders(input int cycles);
    bit busy;
    busy = 1'b1;
    while (busy && cycles > 0) begin
      @(posedge core_clk);
      cycles = cycles - 1;
      busy = 1'b0;
      for (int port = 0; port < 4; port = port + 1)
        for (int vc = 0; vc < NUM_VC; vc = vc + 1)
          if (sender_packet[port][vc] >= 0 || sender_credits[port][vc] != DEPTH)
            busy = 1'b1;
    end
    if (busy)
      fail("link packets to the core were not sent");
  endtask

  // Ejection rate. First one long packet on each VC, each from its own link
  // input, is stored while ej_ready is low and then ejected with ej_ready
  // high. Then packets of 8 flits arrive on every VC from the four link
  // inputs with ej_ready high.
  task automatic run_eject_rate();
    int packets;
    int flits;
    int cycles;
    int waited;
    int sustained_cycles;

    // stored packets
    eject_percent = 0;
    repeat (4) @(posedge core_clk);
    @(negedge net_side_clk);
    packets = (NUM_VC < 4) ? NUM_VC : 4;
    eject_length = (REGION < 200) ? REGION : 200;
    for (int port = 0; port < packets; port = port + 1) begin
      int id;
      id = new_packet(port);
      enqueue(id, port);
      sender_packet[port][port] = id;
      sender_index[port][port]  = 0;
    end
    wait_senders(20 * packets * eject_length);
    repeat (100) @(posedge core_clk);
    flits = packets * eject_length;
    eject_flits  = 0;
    eject_trace  = "";
    eject_window = 1'b1;
    eject_percent = 100;
    waited = 0;
    while (eject_flits < flits && waited < 4 * flits) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    eject_window = 1'b0;
    cycles = eject_last - eject_first + 1;
    // the read side loses one cycle between packets, to choose the next
    $display("ejection, stored packets: %0d flits of %0d packets in %0d cycles (allowed %0d), %0.4f a cycle, ej_valid from the first flit: %s",
             eject_flits, packets, cycles, flits + packets - 1, real'(eject_flits) / cycles, eject_trace);
    if (eject_flits < flits)
      fail($sformatf("ejection: %0d of %0d stored flits came out", eject_flits, flits));
    else if (cycles > flits + packets - 1)
      fail($sformatf("ejection: %0d stored flits took %0d cycles, more than %0d", flits, cycles, flits + packets - 1));

    // sustained
    wait_senders(10000);
    repeat (100) @(posedge core_clk);
    sustained_cycles = 9000;
    eject_length = 8;
    eject_flits  = 0;
    eject_trace  = "";
    @(negedge net_side_clk);
    eject_feed   = 1'b1;
    eject_window = 1'b1;
    repeat (sustained_cycles) @(posedge core_clk);
    eject_window = 1'b0;
    eject_feed   = 1'b0;
    cycles = core_edge_count - eject_first + 1;
    $display("ejection, sustained: %0d flits in %0d cycles (at least %0d in %0d), %0.4f a cycle, ej_valid from the first flit: %s",
             eject_flits, cycles, SUSTAINED_FLITS, SUSTAINED_CYCLES, real'(eject_flits) / cycles, eject_trace);
    if (eject_flits == 0)
      fail("ejection: no flit in the sustained run");
    else if (eject_flits * SUSTAINED_CYCLES < cycles * SUSTAINED_FLITS)
      fail($sformatf("ejection: %0d flits in %0d cycles, fewer than %0d in %0d",
                     eject_flits, cycles, SUSTAINED_FLITS, SUSTAINED_CYCLES));
  endtask

  // Stop new packets and wait until every packet that must arrive has.
  task automatic drain();
    int idle;
    int last_delivered;
    generate_on = 1'b0;
    open_all();
    for (int port = 0; port < 4; port = port + 1)
      send_percent[port] = 100;
    inject_percent = 100;
    idle = 0;
    last_delivered = delivered;
    while (pending_certain > 0 && idle < 5000) begin
      @(posedge core_clk);
      idle = (delivered == last_delivered) ? idle + 1 : 0;
      last_delivered = delivered;
    end
    if (pending_certain > 0) begin
      fail($sformatf("%0d packets never delivered", pending_certain));
      for (int id = 0; id < packet_count; id = id + 1)
        if (packet_state[id] == PENDING)
          $display("  missing packet %0d: source %0d VC %0d output %0d length %0d tag %0d",
                   id, packet_source[id], packet_vc[id], packet_output[id],
                   packet_length[id], packet_seq[id]);
    end
  endtask

  // clocks
  assign bringup      = bringup_mode[0];
  assign net_side_clk = bringup ? core_clk : net_clk;

  initial begin
    wait (clocks_on);
    forever #(net_period / 2.0) net_clk = ~net_clk;
  end

  initial begin
    wait (clocks_on);
    #(core_period * 0.37);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // watchdog
  initial begin
    wait (clocks_on);
    #(200000.0 * (net_period > core_period ? net_period : core_period));
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // test sequence
  initial begin
    int unsigned node;
    if (!$value$plusargs("test=%s", test_name))    test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))         seed = 1;
    if (!$value$plusargs("bringup=%d", bringup_mode)) bringup_mode = 0;
    if (!$value$plusargs("period_ns=%f", net_period)) net_period = 1.0;
    if (!$value$plusargs("core_ns=%f", core_period))  core_period = 1.0;
    if (!$value$plusargs("cycles=%d", traffic_cycles)) traffic_cycles = 6000;
    void'($urandom(seed));
    node   = $urandom;
    here_x = 3'(1 + node % 6);
    here_y = 3'(1 + (node >> 8) % 6);
    if (!$value$plusargs("rate_edges=%d", rate_edges)) rate_edges = 1000;
    rate_run = test_name == "inject_rate" || test_name == "eject_rate";
    if (rate_run) begin
      here_x = 3'd3;
      here_y = 3'd3;
    end
    $display("test %s seed %0d bringup %0d net %0.3f ns core %0.3f ns node (%0d,%0d)",
             test_name, seed, bringup_mode, net_period, core_period, here_x, here_y);

    errors = 0;
    packet_count = 0;
    pending_certain = 0;
    delivered = 0;
    delivered_cut = 0;
    lost_uncertain = 0;
    for (int source = 0; source < 5; source = source + 1)
      next_seq[source] = 0;
    for (int queue = 0; queue < QUEUES; queue = queue + 1) begin
      stream_first[queue] = 0;
      stream_size[queue]  = 0;
    end
    for (int port = 0; port < 5; port = port + 1)
      for (int vc = 0; vc < NUM_VC; vc = vc + 1)
        output_packet[port][vc] = -1;
    eject_packet   = -1;
    inject_packet  = -1;
    next_link_output = 0;
    eject_length     = 0;
    eject_feed       = 1'b0;
    core_edge_count  = 0;
    inject_window    = 1'b0;
    inject_edges     = 0;
    inject_low       = 0;
    inject_taken     = 0;
    inject_sent      = 0;
    inject_trace     = "";
    eject_window     = 1'b0;
    eject_flits      = 0;
    eject_trace      = "";
    inject_next_vc = 0;
    generate_on    = 1'b0;
    net_probe_state  = 0;
    core_probe_state = 0;
    reset_links();
    new_phase(1'b0);
    if (rate_run) begin
      open_all();
      for (int port = 0; port < 4; port = port + 1)
        send_percent[port] = 100;
      inject_percent = 100;
      generate_on    = test_name == "inject_rate";
    end
    for (int port = 0; port < 4; port = port + 1) begin
      in_valid[port]   = 1'b0;
      in_vc[port]      = '0;
      in_flit[port]    = '0;
      out_credit[port] = '0;
    end
    inj_valid = 1'b0;
    inj_flit  = '0;
    ej_ready  = 1'b0;
    clocks_on = 1'b1;

    // power-on reset of both domains
    repeat (4) @(posedge core_clk);
    repeat (4) @(posedge net_side_clk);
    net_probe_state  = 1;
    core_probe_state = 1;
    started          = 1'b1;
    repeat (2) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    release_point(1'b1);
    net_rst_n          = 1'b1;
    net_release_edges  = 0;
    core_release_edges = 0;
    net_probe_state    = 2;
    core_probe_state   = 2;
    wait (net_probe_state == 0 && core_probe_state == 0);

    // each reset comes in mid-traffic, and every packet sent after it must
    // arrive before the next one
    if (test_name == "resets") begin
      run_traffic(traffic_cycles / 8);
      network_reset(5 + $urandom % 20);
      run_traffic(traffic_cycles / 8);
      drain();
      run_traffic(traffic_cycles / 8);
      core_reset(5 + $urandom % 20);
      run_traffic(traffic_cycles / 8);
      drain();
      run_traffic(traffic_cycles / 8);
      core_reset(3);
      run_traffic(traffic_cycles / 8);
      drain();
      run_traffic(traffic_cycles / 8);
      network_reset(3);
      run_traffic(traffic_cycles / 8);
    end else if (test_name == "inject_rate") begin
      run_inject_rate();
    end else if (test_name == "eject_rate") begin
      drain();
      run_eject_rate();
    end else begin
      run_traffic(traffic_cycles);
    end
    drain();

    $display("packets %0d, delivered %0d (%0d cut), lost in resets %0d, errors %0d",
             packet_count, delivered, delivered_cut, lost_uncertain, errors);
    if (delivered < packet_count / 2)
      fail("fewer than half the packets were delivered");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule


