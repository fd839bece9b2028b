// One bank: the access register in front of its fakeram7_128x64, and the
// response stage beside it. The macro has no write mask, so a write with
// fewer than eight byte enables reads the word first and writes the merged
// word in the next cycle, while the access register holds it.
module spm_bank #(
  parameter TAG_W = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  output logic             free,
  input  logic             load,
  input  logic             load_write,
  input  logic [6:0]       load_row,
  input  logic [63:0]      load_data,
  input  logic [7:0]       load_mask,
  input  logic [2:0]       load_port,
  input  logic [TAG_W-1:0] load_tag,
  input  logic             load_host,

  output logic             done_valid,
  output logic             done_write,
  output logic [2:0]       done_port,
  output logic [TAG_W-1:0] done_tag,
  output logic             done_host,
  output logic [63:0]      done_rdata
);

  // access register
  logic             access_valid;
  logic             access_write_back;
  logic             access_write;
  logic             access_partial;
  logic [6:0]       access_row;
  logic [63:0]      access_data;
  logic [7:0]       access_mask;
  logic [2:0]       access_port;
  logic [TAG_W-1:0] access_tag;
  logic             access_host;

  assign free = !(access_valid && access_partial && !access_write_back);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid      <= 1'b0;
      access_write_back <= 1'b0;
    end else if (!free) begin
      access_write_back <= 1'b1;
    end else begin
      access_valid      <= load;
      access_write_back <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (free && load) begin
      access_write   <= load_write;
      access_partial <= load_write && load_mask != 8'hff;
      access_row     <= load_row;
      access_data    <= load_data;
      access_mask    <= load_mask;
      access_port    <= load_port;
      access_tag     <= load_tag;
      access_host    <= load_host;
    end
  end

  // macro
  logic [63:0] read_word;
  logic [63:0] merged_word;

  always_comb begin
    for (int i = 0; i < 8; i++)
      merged_word[i*8 +: 8] = access_mask[i] ? access_data[i*8 +: 8] : read_word[i*8 +: 8];
  end

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (access_valid),
    .we_in   (access_valid && access_write && (!access_partial || access_write_back)),
    .addr_in (access_row),
    .wd_in   (access_write_back ? merged_word : access_data),
    .rd_out  (read_word)
  );

  // Response stage. It holds the access while the macro reads, so that the
  // response leaves with the read data in the next cycle. A partial write
  // answers from its read cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= access_valid && !access_write_back;
  end

  always_ff @(posedge clk) begin
    done_write <= access_write;
    done_port  <= access_port;
    done_tag   <= access_tag;
    done_host  <= access_host;
  end

  assign done_rdata = read_word;

endmodule
