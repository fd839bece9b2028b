// Two reset domains that share nothing but a clock mux, and an SRAM driven from unreset registers
module rc_clean (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_a_n,
  input  logic        rst_b_n,
  input  logic        select_a,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_address,
  input  logic [31:0] req_data,
  output logic [31:0] read_data,
  output logic [3:0]  count_a,
  output logic [3:0]  count_b
);

  // domain b clock, from kit cells
  logic select_b;
  logic clk_b_muxed;

  INVx2_ASAP7_75t_R u_clk_sel_inv (
    .A (select_a),
    .Y (select_b)
  );

  AO22x2_ASAP7_75t_R u_clk_mux (
    .A1 (clk_a),
    .A2 (select_a),
    .B1 (clk_b),
    .B2 (select_b),
    .Y  (clk_b_muxed)
  );

  // resets
  logic a_rst_n;
  logic b_rst_n;

  rc_reset_sync u_a_rst_sync (.clk (clk_a), .arst_n (rst_a_n), .rst_n (a_rst_n));
  rc_reset_sync u_b_rst_sync (.clk (clk_b_muxed), .arst_n (rst_b_n), .rst_n (b_rst_n));

  // counters
  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n)
      count_a <= '0;
    else
      count_a <= count_a + 1'b1;
  end

  always_ff @(posedge clk_b_muxed or negedge b_rst_n) begin
    if (!b_rst_n)
      count_b <= '0;
    else
      count_b <= count_b + 1'b1;
  end

  // SRAM access
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk_a) begin
    access_valid   <= req_valid;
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
