// Router input port: one flit buffer per virtual channel, XY route
// computation and the input stage of the switch allocator. Each cycle it
// offers the flit at the front of one eligible VC, chosen round-robin, to the
// output it routes to, and frees the slot and returns a credit upstream when
// that output grants it. A head flit is eligible only while its output VC is
// free; body and tail flits follow the route their head took.
module noc_input_port #(
  parameter FLIT_W  = 96,
  parameter NUM_VC  = 4,
  parameter VC_W    = 2,
  parameter DEPTH   = 4,
  parameter DEPTH_W = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          node_x,
  input  logic [2:0]          node_y,

  input  logic                in_valid,
  input  logic [VC_W-1:0]     in_vc,
  input  logic [FLIT_W-1:0]   in_flit,
  output logic [NUM_VC-1:0]   in_credit,

  input  logic [5*NUM_VC-1:0] output_credit_ok,
  input  logic [5*NUM_VC-1:0] output_vc_busy,
  input  logic                local_open,

  output logic [4:0]          request,
  output logic [VC_W-1:0]     request_vc,
  output logic [FLIT_W-1:0]   request_flit,
  input  logic                granted
);

  localparam KIND_HEAD = 2'b01;

  function automatic [4:0] xy_route(input [2:0] dest_x, input [2:0] dest_y,
                                    input [2:0] here_x, input [2:0] here_y);
    if (dest_x > here_x)      xy_route = 5'b00010;  // east
    else if (dest_x < here_x) xy_route = 5'b01000;  // west
    else if (dest_y > here_y) xy_route = 5'b00001;  // north
    else if (dest_y < here_y) xy_route = 5'b00100;  // south
    else                      xy_route = 5'b10000;  // local
  endfunction

  logic [FLIT_W-1:0]  buffer [0:NUM_VC*DEPTH-1];
  logic [DEPTH_W-1:0] write_pointer [0:NUM_VC-1];
  logic [DEPTH_W-1:0] read_pointer [0:NUM_VC-1];
  logic [DEPTH_W:0]   count [0:NUM_VC-1];
  logic [4:0]         held_route [0:NUM_VC-1];

  logic [FLIT_W-1:0]  front [0:NUM_VC-1];
  logic [4:0]         route [0:NUM_VC-1];
  logic [NUM_VC-1:0]  front_is_head;
  logic [NUM_VC-1:0]  eligible;
  logic [NUM_VC-1:0]  select;
  logic [NUM_VC-1:0]  pop;

  // eligibility
  integer v, o, sv, bv, wv;
  always_comb begin
    for (v = 0; v < NUM_VC; v = v + 1) begin
      front[v] = buffer[v*DEPTH + read_pointer[v]];
      front_is_head[v] = front[v][FLIT_W-1 -: 2] == KIND_HEAD;
      route[v] = front_is_head[v]
               ? xy_route(front[v][FLIT_W-3 -: 3], front[v][FLIT_W-6 -: 3], node_x, node_y)
               : held_route[v];
      eligible[v] = count[v] != '0;
      for (o = 0; o < 5; o = o + 1) begin
        if (route[v][o]) begin
          if (!output_credit_ok[o*NUM_VC + v])
            eligible[v] = 1'b0;
          if (front_is_head[v] && output_vc_busy[o*NUM_VC + v])
            eligible[v] = 1'b0;
        end
      end
      if (route[v][4] && !local_open)
        eligible[v] = 1'b0;
    end
  end

  noc_rr_arbiter #(.N(NUM_VC)) u_vc_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (granted),
    .grant   (select)
  );

  // offer to the switch
  always_comb begin
    request      = '0;
    request_vc   = '0;
    request_flit = '0;
    for (sv = 0; sv < NUM_VC; sv = sv + 1) begin
      if (select[sv]) begin
        request      = route[sv];
        request_vc   = sv[VC_W-1:0];
        request_flit = front[sv];
      end
    end
  end

  assign pop = granted ? select : '0;

  // buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (bv = 0; bv < NUM_VC; bv = bv + 1) begin
        write_pointer[bv] <= '0;
        read_pointer[bv]  <= '0;
        count[bv]         <= '0;
        held_route[bv]    <= '0;
      end
      in_credit <= '0;
    end else begin
      for (bv = 0; bv < NUM_VC; bv = bv + 1) begin
        if (in_valid && in_vc == bv && count[bv] != DEPTH)
          write_pointer[bv] <= write_pointer[bv] + 1'b1;
        if (pop[bv]) begin
          read_pointer[bv] <= read_pointer[bv] + 1'b1;
          held_route[bv]   <= route[bv];
        end
        count[bv] <= count[bv] + (in_valid && in_vc == bv && count[bv] != DEPTH) - pop[bv];
      end
      in_credit <= pop;
    end
  end

  // flit storage, no reset
  always_ff @(posedge clk) begin
    for (wv = 0; wv < NUM_VC; wv = wv + 1)
      if (in_valid && in_vc == wv && count[wv] != DEPTH)
        buffer[wv*DEPTH + write_pointer[wv]] <= in_flit;
  end

endmodule
