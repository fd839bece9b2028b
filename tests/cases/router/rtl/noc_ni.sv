// Network interface between the core and the router's local port. Injected
// flits queue in an SRAM buffer on core_clk, take a VC per packet in turn,
// and cross to the network domain in a dual-clock FIFO, from which they are
// sent on the router's local credits. Ejected flits cross back in a second
// FIFO, whose freed entries return the local output's credits, and are
// gathered into whole packets by the reorder buffer.
module noc_ni #(
  parameter FLIT_W           = 96,
  parameter NUM_VC           = 4,
  parameter VC_W             = 2,
  parameter DEPTH            = 4,
  parameter DEPTH_W          = 2,
  parameter INJECT_BANKS     = 2,
  parameter REORDER_BANKS    = 4,
  parameter INJECT_FIFO      = 8,
  parameter INJECT_FIFO_W    = 3,
  parameter EJECT_FIFO       = 8,
  parameter EJECT_FIFO_W     = 3
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              net_clk,
  input  logic              net_rst_n,
  input  logic              router_rst_n,

  input  logic              inj_valid,
  output logic              inj_ready,
  input  logic [FLIT_W-1:0] inj_flit,
  output logic              ej_valid,
  input  logic              ej_ready,
  output logic [FLIT_W-1:0] ej_flit,

  output logic              local_in_valid,
  output logic [VC_W-1:0]   local_in_vc,
  output logic [FLIT_W-1:0] local_in_flit,
  input  logic [NUM_VC-1:0] local_in_credit,

  input  logic              local_out_valid,
  input  logic [VC_W-1:0]   local_out_vc,
  input  logic [FLIT_W-1:0] local_out_flit,
  output logic [NUM_VC-1:0] local_out_credit
);

  localparam KIND_HEAD = 2'b01;
  localparam KIND_TAIL = 2'b10;
  localparam KIND_CUT  = 2'b11;
  localparam [DEPTH_W:0] FULL_CREDIT = DEPTH;

  // injection buffer
  logic              buffered_valid;
  logic              buffered_ready;
  logic [FLIT_W-1:0] buffered_flit;

  noc_sram_fifo #(
    .FLIT_W (FLIT_W),
    .BANKS  (INJECT_BANKS)
  ) u_inject_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push_valid (inj_valid),
    .push_ready (inj_ready),
    .push_flit  (inj_flit),
    .pop_valid  (buffered_valid),
    .pop_ready  (buffered_ready),
    .pop_flit   (buffered_flit)
  );

  // VC assignment, one VC per packet in turn
  logic [1:0]      buffered_kind;
  logic            inject_full;
  logic            inject_write;
  logic            inject_open;
  logic [VC_W-1:0] next_vc;
  logic [VC_W-1:0] packet_vc;
  logic [VC_W-1:0] inject_vc;

  assign buffered_kind  = buffered_flit[FLIT_W-1 -: 2];
  assign inject_vc      = buffered_kind == KIND_HEAD ? next_vc : packet_vc;
  assign inject_write   = buffered_valid && !inject_full &&
                          (buffered_kind == KIND_HEAD || inject_open);
  // a flit outside any packet is dropped
  assign buffered_ready = !inject_full || (buffered_kind != KIND_HEAD && !inject_open);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_vc     <= '0;
      packet_vc   <= '0;
      inject_open <= 1'b0;
    end else if (inject_write) begin
      if (buffered_kind == KIND_HEAD) begin
        next_vc     <= (next_vc == NUM_VC - 1) ? '0 : next_vc + 1'b1;
        packet_vc   <= next_vc;
        inject_open <= 1'b1;
      end else if (buffered_kind == KIND_TAIL || buffered_kind == KIND_CUT) begin
        inject_open <= 1'b0;
      end
    end
  end

  // injection crossing
  logic                      inject_empty;
  logic                      inject_read;
  logic [VC_W+FLIT_W-1:0]    inject_entry;
  logic [INJECT_FIFO_W:0]    inject_unused_pointer;
  logic [VC_W+FLIT_W-1:0]    inject_unused_peek;

  // A core reset clears the write half on the second core_clk edge and the
  // read half on the second network edge, so the write pointer takes three
  // stages to reach the read half: no word written after the fall is read,
  // and the pointer's jump to 0 never arrives before the read half's reset.
  noc_async_fifo #(
    .W           (VC_W + FLIT_W),
    .DEPTH       (INJECT_FIFO),
    .AW          (INJECT_FIFO_W),
    .READ_STAGES (3)
  ) u_inject_fifo (
    .wr_clk          (core_clk),
    .wr_rst_n        (core_rst_n),
    .wr_en           (inject_write),
    .wr_data         ({inject_vc, buffered_flit}),
    .wr_full         (inject_full),
    .wr_read_pointer (inject_unused_pointer),
    .wr_peek_address ('0),
    .wr_peek_data    (inject_unused_peek),
    .rd_clk          (net_clk),
    .rd_rst_n        (net_rst_n),
    .rd_en           (inject_read),
    .rd_data         (inject_entry),
    .rd_empty        (inject_empty)
  );

  // Local link state describes the router's local input buffers, so it is
  // kept on the router reset. After a core reset has emptied the FIFO in the
  // middle of a packet, the link still shows that packet open, and a cut
  // tail is sent on its VC to release the router's output VC.
  logic [DEPTH_W:0]  link_credits [0:NUM_VC-1];
  logic [NUM_VC-1:0] link_open;
  logic [NUM_VC-1:0] fifo_open;
  logic [NUM_VC-1:0] cut_wanted;
  logic [NUM_VC-1:0] cut_select;
  logic              send_cut;
  logic              send_fifo;
  logic [VC_W-1:0]   entry_vc;
  logic [1:0]        entry_kind;
  logic [VC_W-1:0]   cut_vc;
  logic              entry_credit;

  assign entry_vc   = inject_entry[VC_W+FLIT_W-1 -: VC_W];
  assign entry_kind = inject_entry[FLIT_W-1 -: 2];

  integer lv, cv;
  always_comb begin
    entry_credit = 1'b0;
    for (lv = 0; lv < NUM_VC; lv = lv + 1) begin
      cut_wanted[lv] = link_open[lv] && !fifo_open[lv] && link_credits[lv] != '0;
      if (entry_vc == lv && link_credits[lv] != '0)
        entry_credit = 1'b1;
    end
  end

  assign cut_select = cut_wanted & (~cut_wanted + 1'b1);

  always_comb begin
    cut_vc = '0;
    for (cv = 0; cv < NUM_VC; cv = cv + 1)
      if (cut_select[cv])
        cut_vc = cv[VC_W-1:0];
  end

  assign send_cut    = cut_wanted != '0;
  assign send_fifo   = !send_cut && !inject_empty && entry_credit;
  assign inject_read = send_fifo;

  integer sv;
  always_ff @(posedge net_clk or negedge router_rst_n) begin
    if (!router_rst_n) begin
      for (sv = 0; sv < NUM_VC; sv = sv + 1)
        link_credits[sv] <= FULL_CREDIT;
      link_open      <= '0;
      local_in_valid <= 1'b0;
    end else begin
      for (sv = 0; sv < NUM_VC; sv = sv + 1) begin
        link_credits[sv] <= link_credits[sv] + local_in_credit[sv]
                          - ((send_cut && cut_vc == sv) || (send_fifo && entry_vc == sv));
        if (send_cut && cut_vc == sv)
          link_open[sv] <= 1'b0;
        if (send_fifo && entry_vc == sv) begin
          if (entry_kind == KIND_HEAD)
            link_open[sv] <= 1'b1;
          else if (entry_kind == KIND_TAIL || entry_kind == KIND_CUT)
            link_open[sv] <= 1'b0;
        end
      end
      local_in_valid <= send_cut || send_fifo;
    end
  end

  always_ff @(posedge net_clk) begin
    local_in_vc   <= send_cut ? cut_vc : entry_vc;
    local_in_flit <= send_cut ? {KIND_CUT, {(FLIT_W-2){1'b0}}} : inject_entry[FLIT_W-1:0];
  end

  integer fv;
  always_ff @(posedge net_clk or negedge net_rst_n) begin
    if (!net_rst_n) begin
      fifo_open <= '0;
    end else if (send_fifo) begin
      for (fv = 0; fv < NUM_VC; fv = fv + 1)
        if (entry_vc == fv) begin
          if (entry_kind == KIND_HEAD)
            fifo_open[fv] <= 1'b1;
          else if (entry_kind == KIND_TAIL || entry_kind == KIND_CUT)
            fifo_open[fv] <= 1'b0;
        end
    end
  end

  // ejection crossing, one credit back for each entry the core side frees
  logic [EJECT_FIFO_W:0]   eject_read_pointer;
  logic [EJECT_FIFO_W:0]   credit_pointer;
  logic [VC_W+FLIT_W-1:0]  eject_peek;
  logic                    eject_unused_full;
  logic                    eject_empty;
  logic                    eject_read;
  logic [VC_W+FLIT_W-1:0]  eject_entry;
  logic                    credit_due;
  logic [VC_W-1:0]         credit_vc;

  noc_async_fifo #(
    .W     (VC_W + FLIT_W),
    .DEPTH (EJECT_FIFO),
    .AW    (EJECT_FIFO_W)
  ) u_eject_fifo (
    .wr_clk          (net_clk),
    .wr_rst_n        (net_rst_n),
    .wr_en           (local_out_valid),
    .wr_data         ({local_out_vc, local_out_flit}),
    .wr_full         (eject_unused_full),
    .wr_read_pointer (eject_read_pointer),
    .wr_peek_address (credit_pointer[EJECT_FIFO_W-1:0]),
    .wr_peek_data    (eject_peek),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_rst_n),
    .rd_en           (eject_read),
    .rd_data         (eject_entry),
    .rd_empty        (eject_empty)
  );

  assign credit_due = credit_pointer != eject_read_pointer;
  assign credit_vc  = eject_peek[VC_W+FLIT_W-1 -: VC_W];

  integer ev;
  always_ff @(posedge net_clk or negedge net_rst_n) begin
    if (!net_rst_n) begin
      credit_pointer   <= '0;
      local_out_credit <= '0;
    end else begin
      if (credit_due)
        credit_pointer <= credit_pointer + 1'b1;
      for (ev = 0; ev < NUM_VC; ev = ev + 1)
        local_out_credit[ev] <= credit_due && credit_vc == ev;
    end
  end

  // reorder buffer
  noc_reorder_buffer #(
    .FLIT_W (FLIT_W),
    .NUM_VC (NUM_VC),
    .VC_W   (VC_W),
    .BANKS  (REORDER_BANKS)
  ) u_reorder_buffer (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .in_valid (!eject_empty),
    .in_ready (eject_read),
    .in_vc    (eject_entry[VC_W+FLIT_W-1 -: VC_W]),
    .in_flit  (eject_entry[FLIT_W-1:0]),
    .ej_valid (ej_valid),
    .ej_ready (ej_ready),
    .ej_flit  (ej_flit)
  );

endmodule
