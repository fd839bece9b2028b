// Dual-clock FIFO with Gray-coded pointers and two-flop synchronizers, or
// three on the write pointer (READ_STAGES). The storage is written in the
// write domain and read through the read pointer in the read domain. The write side also sees the synchronized read
// pointer and can look up its own entries, which the ejection path uses to
// return one credit per freed entry.
module noc_async_fifo #(
  parameter W     = 98,
  parameter DEPTH = 8,
  parameter AW    = 3,
  parameter READ_STAGES = 2
) (
  input  logic          wr_clk,
  input  logic          wr_rst_n,
  input  logic          wr_en,
  input  logic [W-1:0]  wr_data,
  output logic          wr_full,
  output logic [AW:0]   wr_read_pointer,
  input  logic [AW-1:0] wr_peek_address,
  output logic [W-1:0]  wr_peek_data,

  input  logic          rd_clk,
  input  logic          rd_rst_n,
  input  logic          rd_en,
  output logic [W-1:0]  rd_data,
  output logic          rd_empty
);

  function automatic [AW:0] gray_to_binary(input [AW:0] gray);
    integer i;
    begin
      gray_to_binary[AW] = gray[AW];
      for (i = AW - 1; i >= 0; i = i - 1)
        gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
    end
  endfunction

  logic [W-1:0] storage [0:DEPTH-1];

  // write domain
  logic [AW:0] wr_binary;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray_sync_ff1;
  logic [AW:0] rd_gray_sync_ff2;
  logic [AW:0] wr_binary_next;

  assign wr_binary_next  = wr_binary + 1'b1;
  assign wr_read_pointer = gray_to_binary(rd_gray_sync_ff2);
  assign wr_full = (wr_binary[AW] != wr_read_pointer[AW]) &&
                   (wr_binary[AW-1:0] == wr_read_pointer[AW-1:0]);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary        <= '0;
      wr_gray          <= '0;
      rd_gray_sync_ff1 <= '0;
      rd_gray_sync_ff2 <= '0;
    end else begin
      rd_gray_sync_ff1 <= rd_gray;
      rd_gray_sync_ff2 <= rd_gray_sync_ff1;
      if (wr_en && !wr_full) begin
        wr_binary <= wr_binary_next;
        wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full)
      storage[wr_binary[AW-1:0]] <= wr_data;
  end

  assign wr_peek_data = storage[wr_peek_address];

  // read domain
  logic [AW:0] rd_binary;
  logic [AW:0] rd_gray;
  logic [AW:0] wr_gray_sync_ff1;
  logic [AW:0] wr_gray_sync_ff2;
  logic [AW:0] wr_gray_sync_ff3;
  logic [AW:0] wr_gray_seen;
  logic [AW:0] rd_binary_next;

  assign wr_gray_seen   = READ_STAGES == 3 ? wr_gray_sync_ff3 : wr_gray_sync_ff2;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_empty = (rd_gray == wr_gray_seen);
  assign rd_data  = storage[rd_binary[AW-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary        <= '0;
      rd_gray          <= '0;
      wr_gray_sync_ff1 <= '0;
      wr_gray_sync_ff2 <= '0;
      wr_gray_sync_ff3 <= '0;
    end else begin
      wr_gray_sync_ff1 <= wr_gray;
      wr_gray_sync_ff2 <= wr_gray_sync_ff1;
      wr_gray_sync_ff3 <= wr_gray_sync_ff2;
      if (rd_en && !rd_empty) begin
        rd_binary <= rd_binary_next;
        rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
      end
    end
  end

endmodule
