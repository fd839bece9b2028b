// Ejection reorder buffer. Flits of packets on different VCs arrive
// interleaved, and each VC writes its own region of the SRAM banks. Once a
// packet's tail is stored, the packet becomes complete, and the read side
// sends whole packets to the core one after another, taking VCs with complete
// packets in round-robin order. A body or tail flit that arrives with no head
// before it on its VC (the rest of a packet cut by a reset) is dropped.
module noc_reorder_buffer #(
  parameter FLIT_W = 96,
  parameter NUM_VC = 4,
  parameter VC_W   = 2,
  parameter BANKS  = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [VC_W-1:0]   in_vc,
  input  logic [FLIT_W-1:0] in_flit,

  output logic              ej_valid,
  input  logic              ej_ready,
  output logic [FLIT_W-1:0] ej_flit
);

  localparam KIND_HEAD = 2'b01;
  localparam KIND_TAIL = 2'b10;
  localparam KIND_CUT  = 2'b11;

  // Region size: every VC gets an equal share of the banks, and a packet
  // longer than its region would never complete.
  localparam BANK_W    = (BANKS == 4) ? 2 : (BANKS == 2) ? 1 : 0;
  localparam ADDRESS_W = 8 + BANK_W;
  localparam REGION_W  = ADDRESS_W - VC_W;
  localparam [REGION_W:0] REGION = 1 << REGION_W;

  function automatic [7:0] row_of(input [ADDRESS_W-1:0] address);
    row_of = address >> BANK_W;
  endfunction

  function automatic [1:0] bank_of(input [ADDRESS_W-1:0] address);
    bank_of = address & (BANKS - 1);
  endfunction

  function automatic [1:0] slot_after(input [1:0] slot, input [1:0] steps);
    logic [2:0] sum;
    sum = slot + steps;
    slot_after = (sum >= 3'd3) ? sum - 3'd3 : sum;
  endfunction

  logic [REGION_W:0]   write_offset [0:NUM_VC-1];
  logic [REGION_W:0]   commit_offset [0:NUM_VC-1];
  logic [REGION_W:0]   read_offset [0:NUM_VC-1];
  logic [REGION_W-1:0] complete [0:NUM_VC-1];
  logic [NUM_VC-1:0]   in_packet;

  // write side
  logic [1:0]          in_kind;
  logic                in_head;
  logic                in_end;
  logic                in_orphan;
  logic [REGION_W:0]   store_offset;
  logic                has_space;
  logic                write_wanted;
  logic                do_write;
  logic [ADDRESS_W-1:0] write_address;

  assign in_kind   = in_flit[FLIT_W-1 -: 2];
  assign in_head   = in_kind == KIND_HEAD;
  assign in_end    = in_kind == KIND_TAIL || in_kind == KIND_CUT;
  assign in_orphan = !in_head && !in_packet[in_vc];

  assign store_offset  = in_head ? commit_offset[in_vc] : write_offset[in_vc];
  assign has_space     = (store_offset - read_offset[in_vc]) != REGION;
  assign write_address = {in_vc, store_offset[REGION_W-1:0]};
  assign write_wanted  = in_valid && !in_orphan && has_space;

  // read side
  logic                active;
  logic [VC_W-1:0]     active_vc;
  logic [NUM_VC-1:0]   has_complete;
  logic [NUM_VC-1:0]   start_grant;
  logic                start;
  logic [VC_W-1:0]     start_vc;
  logic [VC_W-1:0]     read_vc;
  logic                in_flight;
  logic [1:0]          in_flight_bank;
  logic                returned_end;
  logic                do_read;
  logic [ADDRESS_W-1:0] read_address;
  logic [FLIT_W-1:0]   bank_read_data [0:BANKS-1];
  logic [FLIT_W-1:0]   returned_flit;

  logic [FLIT_W-1:0]   queue [0:2];
  logic [1:0]          queue_head;
  logic [1:0]          queue_count;
  logic                queue_pop;

  integer cv, sv;
  always_comb begin
    for (cv = 0; cv < NUM_VC; cv = cv + 1)
      has_complete[cv] = complete[cv] != '0;
  end

  always_comb begin
    start_vc = '0;
    for (sv = 0; sv < NUM_VC; sv = sv + 1)
      if (start_grant[sv])
        start_vc = sv[VC_W-1:0];
  end

  noc_rr_arbiter #(.N(NUM_VC)) u_packet_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (active ? '0 : has_complete),
    .advance (1'b1),
    .grant   (start_grant)
  );

  // A read is issued only while the flit returning this cycle is not the
  // packet's last, so no read ever passes the end of a packet. The output
  // queue has three entries, so reads keep pace with a pop every cycle
  // without ej_ready in the SRAM enables.
  assign returned_flit = bank_read_data[in_flight_bank];
  assign returned_end  = in_flight && (returned_flit[FLIT_W-1 -: 2] == KIND_TAIL ||
                                       returned_flit[FLIT_W-1 -: 2] == KIND_CUT);
  assign start    = !active && start_grant != '0;
  assign read_vc  = active ? active_vc : start_vc;
  assign do_read  = (start || (active && !returned_end)) && ({1'b0, queue_count} + in_flight) < 3'd3;
  assign read_address = {read_vc, read_offset[read_vc][REGION_W-1:0]};

  // a write that meets a read on the same bank waits
  assign do_write = write_wanted &&
                    !(do_read && (BANKS == 1 || bank_of(write_address) == bank_of(read_address)));
  assign in_ready = in_orphan || do_write;

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : bank
      logic read_here;
      logic write_here;
      assign read_here  = do_read && bank_of(read_address) == b;
      assign write_here = do_write && bank_of(write_address) == b;

      noc_sram_bank #(.FLIT_W(FLIT_W)) u_bank (
        .clk        (clk),
        .enable     (read_here || write_here),
        .write      (write_here),
        .address    (write_here ? row_of(write_address) : row_of(read_address)),
        .write_data (in_flit),
        .read_data  (bank_read_data[b])
      );
    end
  endgenerate

  // region pointers
  integer rv;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (rv = 0; rv < NUM_VC; rv = rv + 1) begin
        write_offset[rv]  <= '0;
        commit_offset[rv] <= '0;
        read_offset[rv]   <= '0;
        complete[rv]      <= '0;
      end
      in_packet      <= '0;
      active         <= 1'b0;
      active_vc      <= '0;
      in_flight      <= 1'b0;
      in_flight_bank <= '0;
    end else begin
      for (rv = 0; rv < NUM_VC; rv = rv + 1) begin
        if (do_write && in_vc == rv) begin
          write_offset[rv] <= store_offset + 1'b1;
          if (in_head)
            in_packet[rv] <= 1'b1;
          if (in_end) begin
            in_packet[rv]     <= 1'b0;
            commit_offset[rv] <= store_offset + 1'b1;
          end
        end
        if (do_read && read_vc == rv)
          read_offset[rv] <= read_offset[rv] + 1'b1;
        complete[rv] <= complete[rv]
                      + (do_write && in_vc == rv && in_end)
                      - (start && start_vc == rv);
      end

      if (start)
        active_vc <= start_vc;
      if (start)
        active <= 1'b1;
      else if (returned_end)
        active <= 1'b0;
      in_flight      <= do_read;
      in_flight_bank <= bank_of(read_address);
    end
  end

  // output queue
  assign queue_pop = ej_valid && ej_ready;
  assign ej_valid  = queue_count != '0;
  assign ej_flit   = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop)
        queue_head <= slot_after(queue_head, 2'd1);
      queue_count <= queue_count + in_flight - queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight)
      queue[slot_after(queue_head, queue_count)] <= returned_flit;
  end

endmodule
