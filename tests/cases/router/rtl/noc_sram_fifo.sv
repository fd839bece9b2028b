// Flit FIFO in single-port SRAM banks, 256 flits a bank. Consecutive flits
// go to banks in turn, so a write and a read proceed together unless they
// fall on the same bank, in which case the read goes first and the write
// waits a cycle. Reads run one cycle ahead into a three-entry output queue.
module noc_sram_fifo #(
  parameter FLIT_W = 96,
  parameter BANKS  = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              push_valid,
  output logic              push_ready,
  input  logic [FLIT_W-1:0] push_flit,

  output logic              pop_valid,
  input  logic              pop_ready,
  output logic [FLIT_W-1:0] pop_flit
);

  localparam ENTRIES   = 256 * BANKS;
  localparam POINTER_W = (BANKS == 1) ? 9 : 10;
  localparam [POINTER_W-1:0] FULL = ENTRIES;

  localparam BANK_SHIFT = (BANKS == 1) ? 0 : 1;

  function automatic [7:0] row_of(input [POINTER_W-1:0] entry);
    row_of = entry >> BANK_SHIFT;
  endfunction

  function automatic bank_of(input [POINTER_W-1:0] entry);
    bank_of = (BANKS == 1) ? 1'b0 : entry[0];
  endfunction

  function automatic [1:0] slot_after(input [1:0] slot, input [1:0] steps);
    logic [2:0] sum;
    sum = slot + steps;
    slot_after = (sum >= 3'd3) ? sum - 3'd3 : sum;
  endfunction

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] stored;

  // output queue
  logic [FLIT_W-1:0] queue [0:2];
  logic [1:0]        queue_head;
  logic [1:0]        queue_count;
  logic              in_flight;
  logic [1:0]        in_flight_bank;

  logic do_read;
  logic do_write;
  logic conflict;
  logic queue_push;
  logic queue_pop;
  logic [FLIT_W-1:0] bank_read_data [0:BANKS-1];
  logic [FLIT_W-1:0] returned_flit;

  // A read goes out while the queue and the read in flight leave an entry
  // free. The third entry keeps one read a cycle going while the consumer
  // pops every cycle, without pop_ready in the SRAM enables.
  assign stored   = write_pointer - read_pointer;
  assign do_read  = stored != '0 && ({1'b0, queue_count} + in_flight) < 3'd3;
  assign conflict = do_read && (BANKS == 1 || bank_of(write_pointer) == bank_of(read_pointer));

  assign push_ready = rst_n && stored != FULL && !conflict;
  assign do_write   = push_valid && push_ready;

  // banks
  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : bank
      logic read_here;
      logic write_here;
      assign read_here  = do_read && bank_of(read_pointer) == b;
      assign write_here = do_write && bank_of(write_pointer) == b;

      noc_sram_bank #(.FLIT_W(FLIT_W)) u_bank (
        .clk        (clk),
        .enable     (read_here || write_here),
        .write      (write_here),
        .address    (write_here ? row_of(write_pointer) : row_of(read_pointer)),
        .write_data (push_flit),
        .read_data  (bank_read_data[b])
      );
    end
  endgenerate

  assign returned_flit = bank_read_data[in_flight_bank];
  assign queue_push    = in_flight;
  assign queue_pop     = pop_valid && pop_ready;
  assign pop_valid     = queue_count != '0;
  assign pop_flit      = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      in_flight      <= 1'b0;
      in_flight_bank <= '0;
      queue_head     <= '0;
      queue_count    <= '0;
    end else begin
      if (do_write)
        write_pointer <= write_pointer + 1'b1;
      if (do_read)
        read_pointer <= read_pointer + 1'b1;
      in_flight      <= do_read;
      in_flight_bank <= bank_of(read_pointer);
      if (queue_pop)
        queue_head <= slot_after(queue_head, 2'd1);
      queue_count <= queue_count + queue_push - queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[slot_after(queue_head, queue_count)] <= returned_flit;
  end

endmodule
