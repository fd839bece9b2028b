// Two-clock test block for the recovery tool's unit tests. The core side writes
// input bytes into an SRAM and folds its read data into a mixing register, and a
// toggle crosses to the network side through a two-flop synchronizer. A clock mux
// runs the network side on net_clk in func and on core_clk in bringup, and each
// side releases its reset through a synchronizer of its own.
module small_block (
  input  wire       core_clk,
  input  wire       net_clk,
  input  wire       clk_sel,
  input  wire       core_rst_n,
  input  wire       net_rst_n,
  input  wire       in_valid,
  input  wire [7:0] in_data,
  output wire [7:0] sram_q,
  output reg  [7:0] out_data,
  output reg        out_event
);

  // core reset synchronizer
  reg core_rst_meta, core_rst_sync;
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) {core_rst_sync, core_rst_meta} <= 2'b00;
    else             {core_rst_sync, core_rst_meta} <= {core_rst_meta, 1'b1};

  // input registers
  reg       valid_q;
  reg [7:0] data_q;
  always @(posedge core_clk or negedge core_rst_sync)
    if (!core_rst_sync) begin
      valid_q <= 1'b0;
      data_q  <= 8'h00;
    end else begin
      valid_q <= in_valid;
      data_q  <= in_data;
    end

  // SRAM write side
  reg [3:0] address;
  reg [3:0] write_data;
  reg       write_enable;
  always @(posedge core_clk or negedge core_rst_sync)
    if (!core_rst_sync) begin
      address      <= 4'h0;
      write_data   <= 4'h0;
      write_enable <= 1'b0;
    end else begin
      address      <= address + {3'b000, valid_q};
      write_data   <= data_q[3:0] ^ data_q[7:4];
      write_enable <= valid_q;
    end

  wire [20:0] read_data;
  fakeram7_64x21 sram (
    .clk     (core_clk),
    .ce_in   (1'b1),
    .we_in   (write_enable),
    .addr_in ({2'b00, address}),
    .wd_in   ({17'h00000, write_data}),
    .rd_out  (read_data)
  );

  // Each read bit leaves through two buffers. The receiving register wants
  // 300 ps of hold after the edge, and the stock hold repair leaves the paths
  // from the SRAM to the ports alone.
  wire [7:0] read_mid;
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : read_hold
      BUFx2_ASAP7_75t_L first  (.A(read_data[bit_index]), .Y(read_mid[bit_index]));
      BUFx2_ASAP7_75t_L second (.A(read_mid[bit_index]),  .Y(sram_q[bit_index]));
    end
  endgenerate

  // mixing register, wide enough that its enable needs a fanout tree
  reg [23:0] mix;
  always @(posedge core_clk or negedge core_rst_sync)
    if (!core_rst_sync)
      mix <= 24'h000001;
    else if (valid_q)
      mix <= {mix[22:0], mix[23] ^ mix[22] ^ mix[21] ^ mix[16]}
             ^ {11'h000, read_data[20:8]} ^ {3{data_q}};

  // toggle for the crossing
  reg core_toggle;
  always @(posedge core_clk or negedge core_rst_sync)
    if (!core_rst_sync)        core_toggle <= 1'b0;
    else if (valid_q & mix[0]) core_toggle <= ~core_toggle;

  // network domain clock mux
  wire net_domain_clk = clk_sel ? core_clk : net_clk;

  // network reset synchronizer
  reg net_rst_meta, net_rst_sync;
  always @(posedge net_domain_clk or negedge net_rst_n)
    if (!net_rst_n) {net_rst_sync, net_rst_meta} <= 2'b00;
    else            {net_rst_sync, net_rst_meta} <= {net_rst_meta, 1'b1};

  // toggle synchronizer and edge detect
  reg toggle_meta, toggle_sync, toggle_seen;
  always @(posedge net_domain_clk or negedge net_rst_sync)
    if (!net_rst_sync) {toggle_seen, toggle_sync, toggle_meta} <= 3'b000;
    else               {toggle_seen, toggle_sync, toggle_meta} <= {toggle_sync, toggle_meta, core_toggle};

  wire toggle_event = toggle_sync ^ toggle_seen;

  // network side pattern register
  reg [7:0] pattern;
  always @(posedge net_domain_clk or negedge net_rst_sync)
    if (!net_rst_sync) begin
      pattern   <= 8'h01;
      out_data  <= 8'h00;
      out_event <= 1'b0;
    end else begin
      if (toggle_event)
        pattern <= {pattern[6:0], pattern[7] ^ pattern[5] ^ pattern[4] ^ pattern[3]};
      out_data  <= pattern;
      out_event <= toggle_event;
    end

endmodule
