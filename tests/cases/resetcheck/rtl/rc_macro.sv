// An SRAM whose enables come from a valid bit that reset a clears
module rc_macro (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_a_n,
  input  logic        rst_b_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_address,
  input  logic [31:0] req_data,
  output logic [31:0] read_data
);

  logic a_rst_n;

  rc_reset_sync u_a_rst_sync (.clk (clk_a), .arst_n (rst_a_n), .rst_n (a_rst_n));

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= req_valid;
  end

  always_ff @(posedge clk_a) begin
    access_write   <= req_write;
    access_address <= req_address;
    access_data    <= req_data;
  end

  fakeram7_256x32 u_ram (
    .clk     (clk_a),
    .ce_in   (access_valid),
    .we_in   (access_valid && access_write),
    .addr_in (access_address),
    .wd_in   (access_data),
    .rd_out  (read_data)
  );

endmodule
