// Five-port wormhole router with virtual channels and credit flow control.
// Port order is north, east, south, west, local. Each output grants the
// requesting input port that it granted least recently, and registers the
// flit. A packet keeps its VC from input to output, holds the output VC from
// head to tail, and every flit sent spends one credit of the downstream buffer.
module noc_switch #(
  parameter FLIT_W  = 96,
  parameter NUM_VC  = 4,
  parameter VC_W    = 2,
  parameter DEPTH   = 4,
  parameter DEPTH_W = 2,
  parameter LOCAL_CREDITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 local_rst_n,
  input  logic                 local_open,
  input  logic [2:0]           node_x,
  input  logic [2:0]           node_y,

  input  logic [4:0]           in_valid,
  input  logic [5*VC_W-1:0]    in_vc,
  input  logic [5*FLIT_W-1:0]  in_flit,
  output logic [5*NUM_VC-1:0]  in_credit,

  output logic [4:0]           out_valid,
  output logic [5*VC_W-1:0]    out_vc,
  output logic [5*FLIT_W-1:0]  out_flit,
  input  logic [5*NUM_VC-1:0]  out_credit
);

  localparam KIND_HEAD = 2'b01;
  localparam KIND_TAIL = 2'b10;
  localparam KIND_CUT  = 2'b11;
  localparam [DEPTH_W:0] FULL_CREDIT  = DEPTH;
  localparam [DEPTH_W:0] LOCAL_CREDIT = LOCAL_CREDITS;

  logic [5*NUM_VC-1:0] credit_ok;
  logic [5*NUM_VC-1:0] vc_busy;
  logic [4:0]          request [0:4];
  logic [VC_W-1:0]     request_vc [0:4];
  logic [FLIT_W-1:0]   request_flit [0:4];
  logic [4:0]          input_granted;
  logic [4:0]          output_grant [0:4];

  genvar p, o, v;

  // input ports
  generate
    for (p = 0; p < 5; p = p + 1) begin : input_port
      noc_input_port #(
        .FLIT_W  (FLIT_W),
        .NUM_VC  (NUM_VC),
        .VC_W    (VC_W),
        .DEPTH   (DEPTH),
        .DEPTH_W (DEPTH_W)
      ) u_input (
        .clk              (clk),
        .rst_n            (rst_n),
        .node_x           (node_x),
        .node_y           (node_y),
        .in_valid         (in_valid[p]),
        .in_vc            (in_vc[p*VC_W +: VC_W]),
        .in_flit          (in_flit[p*FLIT_W +: FLIT_W]),
        .in_credit        (in_credit[p*NUM_VC +: NUM_VC]),
        .output_credit_ok (credit_ok),
        .output_vc_busy   (vc_busy),
        .local_open       (local_open),
        .request          (request[p]),
        .request_vc       (request_vc[p]),
        .request_flit     (request_flit[p]),
        .granted          (input_granted[p])
      );
    end
  endgenerate

  integer gi, gj;
  always_comb begin
    for (gi = 0; gi < 5; gi = gi + 1) begin
      input_granted[gi] = 1'b0;
      for (gj = 0; gj < 5; gj = gj + 1)
        input_granted[gi] = input_granted[gi] | output_grant[gj][gi];
    end
  end

  // output ports
  generate
    for (o = 0; o < 5; o = o + 1) begin : output_port
      logic [4:0]        wanted_by;
      logic              send;
      logic [VC_W-1:0]   send_vc;
      logic [FLIT_W-1:0] send_flit;
      logic [1:0]        send_kind;
      logic              credit_rst_n;
      integer            wi, ci;

      always_comb begin
        for (wi = 0; wi < 5; wi = wi + 1)
          wanted_by[wi] = request[wi][o];
      end

      noc_matrix_arbiter #(.N(5)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (wanted_by),
        .advance (1'b1),
        .grant   (output_grant[o])
      );

      // crossbar
      always_comb begin
        send_vc   = '0;
        send_flit = '0;
        for (ci = 0; ci < 5; ci = ci + 1) begin
          send_vc   = send_vc   | ({VC_W{output_grant[o][ci]}} & request_vc[ci]);
          send_flit = send_flit | ({FLIT_W{output_grant[o][ci]}} & request_flit[ci]);
        end
      end

      assign send      = output_grant[o] != '0;
      assign send_kind = send_flit[FLIT_W-1 -: 2];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          out_valid[o] <= 1'b0;
        else
          out_valid[o] <= send;
      end

      always_ff @(posedge clk) begin
        out_vc[o*VC_W +: VC_W]       <= send_vc;
        out_flit[o*FLIT_W +: FLIT_W] <= send_flit;
      end

      // The local output's credits count free entries of the NI's ejection
      // FIFO, so they are reset whenever that FIFO is.
      logic [DEPTH_W:0] initial_credits;
      if (o == 4) begin : local_credit_reset
        assign credit_rst_n    = local_rst_n;
        assign initial_credits = LOCAL_CREDIT;
      end else begin : link_credit_reset
        assign credit_rst_n    = rst_n;
        assign initial_credits = FULL_CREDIT;
      end

      for (v = 0; v < NUM_VC; v = v + 1) begin : channel
        logic [DEPTH_W:0] credits;
        logic             spend;
        logic             busy;

        assign spend = send && send_vc == v;
        assign credit_ok[o*NUM_VC + v] = credits != '0;
        assign vc_busy[o*NUM_VC + v]   = busy;

        always_ff @(posedge clk or negedge credit_rst_n) begin
          if (!credit_rst_n)
            credits <= initial_credits;
          else
            credits <= credits + out_credit[o*NUM_VC + v] - spend;
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            busy <= 1'b0;
          else if (spend && send_kind == KIND_HEAD)
            busy <= 1'b1;
          else if (spend && (send_kind == KIND_TAIL || send_kind == KIND_CUT))
            busy <= 1'b0;
        end
      end
    end
  endgenerate

endmodule
