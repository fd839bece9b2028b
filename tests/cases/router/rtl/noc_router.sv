// Mesh router with its network interface, the block under test for leakage
// recovery. The router and the NI's network side run on the network clock,
// which the clock mux takes from net_clk (bringup = 0) or core_clk
// (bringup = 1); the NI's core side and its SRAMs run on core_clk.
module noc_router #(
`ifdef NOC_REDUCED
  parameter FLIT_W        = 16,
  parameter NUM_VC        = 2,
  parameter VC_W          = 1,
  parameter DEPTH         = 2,
  parameter DEPTH_W       = 1,
  parameter INJECT_BANKS  = 1,
  parameter REORDER_BANKS = 1,
  parameter INJECT_FIFO   = 4,
  parameter INJECT_FIFO_W = 2,
  parameter EJECT_FIFO    = 4,
  parameter EJECT_FIFO_W  = 2
`else
  parameter FLIT_W        = 56,
  parameter NUM_VC        = 4,
  parameter VC_W          = 2,
  parameter DEPTH         = 4,
  parameter DEPTH_W       = 2,
  parameter INJECT_BANKS  = 2,
  parameter REORDER_BANKS = 4,
  parameter INJECT_FIFO   = 8,
  parameter INJECT_FIFO_W = 3,
  parameter EJECT_FIFO    = 8,
  parameter EJECT_FIFO_W  = 3
`endif
) (
  input  logic              net_clk,
  input  logic              core_clk,
  input  logic              net_rst_n,
  input  logic              core_rst_n,
  input  logic              bringup,
  input  logic [2:0]        node_x,
  input  logic [2:0]        node_y,

  input  logic              n_in_valid,
  input  logic [VC_W-1:0]   n_in_vc,
  input  logic [FLIT_W-1:0] n_in_flit,
  output logic [NUM_VC-1:0] n_in_credit,
  output logic              n_out_valid,
  output logic [VC_W-1:0]   n_out_vc,
  output logic [FLIT_W-1:0] n_out_flit,
  input  logic [NUM_VC-1:0] n_out_credit,

  input  logic              e_in_valid,
  input  logic [VC_W-1:0]   e_in_vc,
  input  logic [FLIT_W-1:0] e_in_flit,
  output logic [NUM_VC-1:0] e_in_credit,
  output logic              e_out_valid,
  output logic [VC_W-1:0]   e_out_vc,
  output logic [FLIT_W-1:0] e_out_flit,
  input  logic [NUM_VC-1:0] e_out_credit,

  input  logic              s_in_valid,
  input  logic [VC_W-1:0]   s_in_vc,
  input  logic [FLIT_W-1:0] s_in_flit,
  output logic [NUM_VC-1:0] s_in_credit,
  output logic              s_out_valid,
  output logic [VC_W-1:0]   s_out_vc,
  output logic [FLIT_W-1:0] s_out_flit,
  input  logic [NUM_VC-1:0] s_out_credit,

  input  logic              w_in_valid,
  input  logic [VC_W-1:0]   w_in_vc,
  input  logic [FLIT_W-1:0] w_in_flit,
  output logic [NUM_VC-1:0] w_in_credit,
  output logic              w_out_valid,
  output logic [VC_W-1:0]   w_out_vc,
  output logic [FLIT_W-1:0] w_out_flit,
  input  logic [NUM_VC-1:0] w_out_credit,

  input  logic              inj_valid,
  output logic              inj_ready,
  input  logic [FLIT_W-1:0] inj_flit,
  output logic              ej_valid,
  input  logic              ej_ready,
  output logic [FLIT_W-1:0] ej_flit
);

  // Clock mux from kit cells, so that both modes' constraints can name its
  // pins. ASAP7 has no MUX2, and bringup is static in either mode.
  logic clk_sel_n;
  logic net_domain_clk;

  INVx2_ASAP7_75t_R u_clk_sel_inv (
    .A (bringup),
    .Y (clk_sel_n)
  );

  AO22x2_ASAP7_75t_R u_clk_mux (
    .A1 (net_clk),
    .A2 (clk_sel_n),
    .B1 (core_clk),
    .B2 (bringup),
    .Y  (net_domain_clk)
  );

  // Resets. Either port reset clears both halves of every crossing FIFO,
  // so the NI chains are released only when both resets are high. Both NI
  // chains sample core_rst_n rather than being cleared by it, so that a core
  // reset changes the NI's state only on clock edges: the router's
  // registers, which only the network reset clears, read the network side,
  // and the network side reads the crossing FIFO words that the core side
  // writes.
  logic router_rst_n;
  logic net_ni_rst_n;
  logic core_ni_rst_n;

  noc_reset_sync u_router_rst_sync (
    .clk          (net_domain_clk),
    .arst_n       (net_rst_n),
    .sample_rst_n (1'b1),
    .rst_n        (router_rst_n)
  );

  noc_reset_sync u_net_ni_rst_sync (
    .clk          (net_domain_clk),
    .arst_n       (net_rst_n),
    .sample_rst_n (core_rst_n),
    .rst_n        (net_ni_rst_n)
  );

  noc_reset_sync u_core_ni_rst_sync (
    .clk          (core_clk),
    .arst_n       (net_rst_n),
    .sample_rst_n (core_rst_n),
    .rst_n        (core_ni_rst_n)
  );

  // router
  logic [4:0]          in_valid;
  logic [5*VC_W-1:0]   in_vc;
  logic [5*FLIT_W-1:0] in_flit;
  logic [5*NUM_VC-1:0] in_credit;
  logic [4:0]          out_valid;
  logic [5*VC_W-1:0]   out_vc;
  logic [5*FLIT_W-1:0] out_flit;
  logic [5*NUM_VC-1:0] out_credit;

  logic              local_in_valid;
  logic [VC_W-1:0]   local_in_vc;
  logic [FLIT_W-1:0] local_in_flit;
  logic [NUM_VC-1:0] local_out_credit;

  assign in_valid = {local_in_valid, w_in_valid, s_in_valid, e_in_valid, n_in_valid};
  assign in_vc    = {local_in_vc, w_in_vc, s_in_vc, e_in_vc, n_in_vc};
  assign in_flit  = {local_in_flit, w_in_flit, s_in_flit, e_in_flit, n_in_flit};
  assign {w_in_credit, s_in_credit, e_in_credit, n_in_credit} = in_credit[4*NUM_VC-1:0];

  assign {w_out_valid, s_out_valid, e_out_valid, n_out_valid} = out_valid[3:0];
  assign {w_out_vc, s_out_vc, e_out_vc, n_out_vc}             = out_vc[4*VC_W-1:0];
  assign {w_out_flit, s_out_flit, e_out_flit, n_out_flit}     = out_flit[4*FLIT_W-1:0];
  assign out_credit = {local_out_credit, w_out_credit, s_out_credit, e_out_credit, n_out_credit};

  noc_switch #(
    .FLIT_W  (FLIT_W),
    .NUM_VC  (NUM_VC),
    .VC_W    (VC_W),
    .DEPTH   (DEPTH),
    .DEPTH_W (DEPTH_W),
    .LOCAL_CREDITS (EJECT_FIFO / NUM_VC)
  ) u_switch (
    .clk         (net_domain_clk),
    .rst_n       (router_rst_n),
    .local_rst_n (net_ni_rst_n),
    .local_open  (net_ni_rst_n),
    .node_x      (node_x),
    .node_y      (node_y),
    .in_valid    (in_valid),
    .in_vc       (in_vc),
    .in_flit     (in_flit),
    .in_credit   (in_credit),
    .out_valid   (out_valid),
    .out_vc      (out_vc),
    .out_flit    (out_flit),
    .out_credit  (out_credit)
  );

  // network interface
  noc_ni #(
    .FLIT_W        (FLIT_W),
    .NUM_VC        (NUM_VC),
    .VC_W          (VC_W),
    .DEPTH         (DEPTH),
    .DEPTH_W       (DEPTH_W),
    .INJECT_BANKS  (INJECT_BANKS),
    .REORDER_BANKS (REORDER_BANKS),
    .INJECT_FIFO   (INJECT_FIFO),
    .INJECT_FIFO_W (INJECT_FIFO_W),
    .EJECT_FIFO    (EJECT_FIFO),
    .EJECT_FIFO_W  (EJECT_FIFO_W)
  ) u_ni (
    .core_clk         (core_clk),
    .core_rst_n       (core_ni_rst_n),
    .net_clk          (net_domain_clk),
    .net_rst_n        (net_ni_rst_n),
    .router_rst_n     (router_rst_n),
    .inj_valid        (inj_valid),
    .inj_ready        (inj_ready),
    .inj_flit         (inj_flit),
    .ej_valid         (ej_valid),
    .ej_ready         (ej_ready),
    .ej_flit          (ej_flit),
    .local_in_valid   (local_in_valid),
    .local_in_vc      (local_in_vc),
    .local_in_flit    (local_in_flit),
    .local_in_credit  (in_credit[4*NUM_VC +: NUM_VC]),
    .local_out_valid  (out_valid[4]),
    .local_out_vc     (out_vc[4*VC_W +: VC_W]),
    .local_out_flit   (out_flit[4*FLIT_W +: FLIT_W]),
    .local_out_credit (local_out_credit)
  );

endmodule
