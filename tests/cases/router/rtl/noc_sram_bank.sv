// One bank of fakeram7_256x32 slices, side by side to cover the flit width
module noc_sram_bank #(
  parameter FLIT_W = 96
) (
  input  logic              clk,
  input  logic              enable,
  input  logic              write,
  input  logic [7:0]        address,
  input  logic [FLIT_W-1:0] write_data,
  output logic [FLIT_W-1:0] read_data
);

  localparam SLICES = (FLIT_W + 31) / 32;
  localparam WIDE_W = SLICES * 32;

  logic [WIDE_W-1:0] wide_write;
  logic [WIDE_W-1:0] wide_read;

  assign wide_write = {{(WIDE_W-FLIT_W){1'b0}}, write_data};
  assign read_data  = wide_read[FLIT_W-1:0];

  genvar s;
  generate
    for (s = 0; s < SLICES; s = s + 1) begin : slice
      fakeram7_256x32 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (wide_write[s*32 +: 32]),
        .rd_out  (wide_read[s*32 +: 32])
      );
    end
  endgenerate

endmodule
