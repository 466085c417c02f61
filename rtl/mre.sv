// Flood and multicast replication engine
module mre #(
  parameter int WALKER_CONTEXTS = 12
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Requests from the ingress pipeline
  input  logic         req_valid,
  input  logic [95:0]  req_data,
  output logic         req_ready,

  // Storm-control updates from the policer
  input  logic         pol_valid,
  input  logic [65:0]  pol_data,

  // Egress links, one per quadrant
  output logic         eg0_valid,
  output logic [39:0]  eg0_data,
  input  logic [15:0]  eg0_credit,
  output logic         eg1_valid,
  output logic [39:0]  eg1_data,
  input  logic [15:0]  eg1_credit,
  output logic         eg2_valid,
  output logic [39:0]  eg2_data,
  input  logic [15:0]  eg2_credit,
  output logic         eg3_valid,
  output logic [39:0]  eg3_data,
  input  logic [15:0]  eg3_credit,

  // Releases to the buffer manager
  output logic         rel_valid,
  output logic [19:0]  rel_handle,
  output logic [11:0]  rel_count,

  // Table access
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import mre_pkg::*;

  // Resets
  // Core port gates: request, the four links, release
  localparam int GATE_REQ = 0;
  localparam int GATE_EG = 1;
  localparam int GATE_REL = 5;

  logic [5:0] core_port_open;
  logic rst;
  logic apb_port_open;
  logic apb_rst;

  mre_reset_sync #(
    .PORT_GATES (6)
  ) u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_open (core_port_open),
    .rst       (rst)
  );

  mre_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .port_open (apb_port_open),
    .rst       (apb_rst)
  );

  // Unit activity
  logic req_in_busy;
  logic storm_busy;
  logic lag_busy;
  logic resolver_busy;
  logic expander_busy;
  logic router_busy;
  logic walker_busy;
  logic [QUADS-1:0] quad_busy;
  logic release_busy;
  logic tables_busy;

  // Root clock gates
  // Each enable flop is set from the activity of its unit and of every unit
  // upstream of it, so the gate opens one edge before work reaches the unit.
  // The request and credit paths start with ungated registers, which gives
  // that edge. Every enable is forced on during reset so the gated flops see it.
  logic front_active;
  logic path_active;
  logic resolver_enable_d;
  logic expander_enable_d;
  logic walker_enable_d;
  logic release_enable_d;
  logic tables_enable_d;
  logic [QUADS-1:0] quad_enable_d;
  logic resolver_enable;
  logic expander_enable;
  logic walker_enable;
  logic release_enable;
  logic tables_enable;
  logic [QUADS-1:0] quad_enable;
  logic resolver_clk;
  logic expander_clk;
  logic walker_clk;
  logic release_clk;
  logic tables_clk;
  logic [QUADS-1:0] quad_clk;

  assign front_active = req_in_busy | resolver_busy | tables_busy;
  assign path_active = front_active | expander_busy | router_busy | walker_busy;
  assign resolver_enable_d = rst | front_active;
  assign walker_enable_d = rst | front_active | walker_busy;
  assign expander_enable_d = rst | path_active;
  assign release_enable_d = rst | path_active | release_busy | (|quad_busy);
  assign tables_enable_d = rst | path_active | (|quad_busy);

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quad_enable_d[q] = rst | path_active | quad_busy[q];
    end
  end

  always_ff @(posedge clk) begin
    resolver_enable <= resolver_enable_d;
    expander_enable <= expander_enable_d;
    walker_enable <= walker_enable_d;
    release_enable <= release_enable_d;
    tables_enable <= tables_enable_d;
    quad_enable <= quad_enable_d;
  end

  mre_clock_gate u_resolver_gate (
    .clk         (clk),
    .enable      (resolver_enable),
    .test_enable (scan_en),
    .gated_clk   (resolver_clk)
  );

  mre_clock_gate u_expander_gate (
    .clk         (clk),
    .enable      (expander_enable),
    .test_enable (scan_en),
    .gated_clk   (expander_clk)
  );

  mre_clock_gate u_walker_gate (
    .clk         (clk),
    .enable      (walker_enable),
    .test_enable (scan_en),
    .gated_clk   (walker_clk)
  );

  mre_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_enable),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  mre_clock_gate u_tables_gate (
    .clk         (clk),
    .enable      (tables_enable),
    .test_enable (scan_en),
    .gated_clk   (tables_clk)
  );

  for (genvar q = 0; q < QUADS; q++) begin : g_quad_gate
    mre_clock_gate u_gate (
      .clk         (clk),
      .enable      (quad_enable[q]),
      .test_enable (scan_en),
      .gated_clk   (quad_clk[q])
    );
  end

  // Table bus
  logic                   tbl_valid;
  logic                   tbl_write;
  table_t                 tbl_target;
  logic [NODE_ADDR_W-1:0] tbl_index;
  logic [63:0]            tbl_wdata;
  logic [38:0]            node_flip;
  logic                   resolver_tbl_ack;
  logic [63:0]            resolver_tbl_rdata;
  logic                   walker_tbl_ack;
  logic [38:0]            walker_tbl_rdata;
  logic                   storm_tbl_ack;
  logic [63:0]            storm_tbl_rdata;
  logic                   lag_tbl_ack;
  logic [63:0]            lag_tbl_rdata;
  logic                   tbl_ack;
  logic [63:0]            tbl_rdata;

  assign tbl_ack = resolver_tbl_ack | walker_tbl_ack | storm_tbl_ack | lag_tbl_ack;
  assign tbl_rdata = resolver_tbl_rdata | {25'd0, walker_tbl_rdata} | storm_tbl_rdata | lag_tbl_rdata;

  // APB crossing
  logic        req_toggle;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        apb_pready_q;

  mre_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_rst     (apb_rst),
    .core_rst    (rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready_q),
    .apb_pslverr (apb_pslverr),
    .req_toggle  (req_toggle),
    .held_write  (held_write),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .ack_toggle  (ack_toggle),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  assign apb_pready = apb_pready_q & apb_port_open;

  // Status pulses
  logic [QUADS-1:0] drop;
  logic double_error;
  logic walk_limit;
  logic corrected;

  mre_tables u_tables (
    .clk          (tables_clk),
    .clk_free     (clk),
    .rst          (rst),
    .apb_rst      (apb_rst),
    .req_toggle   (req_toggle),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_target   (tbl_target),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .node_flip    (node_flip),
    .drop         (drop),
    .double_error (double_error),
    .walk_limit   (walk_limit),
    .corrected    (corrected),
    .busy         (tables_busy)
  );

  // Storm masks and LAG tables
  logic [3:0][PORTS-1:0]  storm_mask;
  logic [PORTS-1:0][5:0]  lag_map;
  logic [15:0][PORTS-1:0] designated;

  mre_storm u_storm (
    .clk        (clk),
    .rst        (rst),
    .pol_valid  (pol_valid),
    .pol_data   (pol_data),
    .storm_mask (storm_mask),
    .tbl_valid  (tbl_valid),
    .tbl_write  (tbl_write),
    .tbl_target (tbl_target),
    .tbl_index  (tbl_index),
    .tbl_ack    (storm_tbl_ack),
    .tbl_rdata  (storm_tbl_rdata),
    .busy       (storm_busy)
  );

  // The LAG tables change only through the table bus, so they share the
  // tables' gated clock and stop with it.
  mre_lag u_lag (
    .clk        (tables_clk),
    .rst        (rst),
    .lag_map    (lag_map),
    .designated (designated),
    .tbl_valid  (tbl_valid),
    .tbl_write  (tbl_write),
    .tbl_target (tbl_target),
    .tbl_index  (tbl_index),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (lag_tbl_ack),
    .tbl_rdata  (lag_tbl_rdata),
    .busy       (lag_busy)
  );

  // Request input
  logic        in_valid;
  logic        in_ready;
  request_t    in_request;
  logic [63:0] in_storm;
  logic        req_ready_q;

  mre_req_in u_req_in (
    .clk        (clk),
    .rst        (rst),
    .port_open  (core_port_open[GATE_REQ]),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready_q),
    .storm_mask (storm_mask),
    .out_valid  (in_valid),
    .out_ready  (in_ready),
    .out        (in_request),
    .out_storm  (in_storm),
    .busy       (req_in_busy)
  );

  assign req_ready = req_ready_q & core_port_open[GATE_REQ];

  // Resolver
  logic              alloc_valid;
  logic [TAG_W-1:0]  alloc_tag;
  logic [HANDLE_W-1:0] alloc_handle;
  logic              alloc_bitmap;
  logic              alloc_list;
  logic              free_tag_valid;
  logic [TAG_W-1:0]  free_tag;
  logic              bm_valid;
  logic              bm_ready;
  bitmap_job_t       bm;
  logic              ls_valid;
  logic              ls_ready;
  list_job_t         ls;

  mre_resolver u_resolver (
    .clk            (resolver_clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in             (in_request),
    .in_storm       (in_storm),
    .lag_map        (lag_map),
    .designated     (designated),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_handle   (alloc_handle),
    .alloc_bitmap   (alloc_bitmap),
    .alloc_list     (alloc_list),
    .free_tag_valid (free_tag_valid),
    .free_tag       (free_tag),
    .bm_valid       (bm_valid),
    .bm_ready       (bm_ready),
    .bm             (bm),
    .ls_valid       (ls_valid),
    .ls_ready       (ls_ready),
    .ls             (ls),
    .tbl_valid      (tbl_valid),
    .tbl_write      (tbl_write),
    .tbl_target     (tbl_target),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (resolver_tbl_ack),
    .tbl_rdata      (resolver_tbl_rdata),
    .busy           (resolver_busy)
  );

  // Expander
  logic [1:0]       lane_valid;
  copy_t [1:0]      lane;
  logic             lane_ready;
  logic             bm_done_valid;
  logic [TAG_W-1:0] bm_done_tag;

  mre_expander u_expander (
    .clk           (expander_clk),
    .rst           (rst),
    .bm_valid      (bm_valid),
    .bm_ready      (bm_ready),
    .bm            (bm),
    .lane_valid    (lane_valid),
    .lane          (lane),
    .lane_ready    (lane_ready),
    .bm_done_valid (bm_done_valid),
    .bm_done_tag   (bm_done_tag),
    .busy          (expander_busy)
  );

  // Walker
  logic             wk_valid;
  logic             wk_ready;
  copy_t            wk;
  logic             ls_done_valid;
  logic [TAG_W-1:0] ls_done_tag;

  mre_walker #(
    .CONTEXTS (WALKER_CONTEXTS)
  ) u_walker (
    .clk           (walker_clk),
    .rst           (rst),
    .ls_valid      (ls_valid),
    .ls_ready      (ls_ready),
    .ls            (ls),
    .wk_valid      (wk_valid),
    .wk_ready      (wk_ready),
    .wk            (wk),
    .ls_done_valid (ls_done_valid),
    .ls_done_tag   (ls_done_tag),
    .lag_map       (lag_map),
    .designated    (designated),
    .tbl_valid     (tbl_valid),
    .tbl_write     (tbl_write),
    .tbl_target    (tbl_target),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .node_flip     (node_flip),
    .tbl_ack       (walker_tbl_ack),
    .tbl_rdata     (walker_tbl_rdata),
    .double_error  (double_error),
    .walk_limit    (walk_limit),
    .corrected     (corrected),
    .busy          (walker_busy)
  );

  // Copy router
  logic [QUADS-1:0] stage_valid;
  copy_t [QUADS-1:0] stage;

  mre_copy_router u_copy_router (
    .clk         (expander_clk),
    .rst         (rst),
    .lane_valid  (lane_valid),
    .lane        (lane),
    .lane_ready  (lane_ready),
    .wk_valid    (wk_valid),
    .wk_ready    (wk_ready),
    .wk          (wk),
    .stage_valid (stage_valid),
    .stage       (stage),
    .busy        (router_busy)
  );

  // Quadrants
  logic [QUADS-1:0][15:0] credit_in;
  logic [QUADS-1:0] eg_valid_q;
  logic [QUADS-1:0][39:0] eg_data_q;
  logic [QUADS-1:0] result_valid;
  logic [QUADS-1:0][TAG_W-1:0] result_tag;
  logic [QUADS-1:0] result_kept;

  assign credit_in[0] = eg0_credit;
  assign credit_in[1] = eg1_credit;
  assign credit_in[2] = eg2_credit;
  assign credit_in[3] = eg3_credit;

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    mre_quadrant u_quadrant (
      .clk          (quad_clk[q]),
      .clk_free     (clk),
      .rst          (rst),
      .stage_valid  (stage_valid[q]),
      .stage        (stage[q]),
      .credit_in    (credit_in[q]),
      .eg_valid     (eg_valid_q[q]),
      .eg_data      (eg_data_q[q]),
      .result_valid (result_valid[q]),
      .result_tag   (result_tag[q]),
      .result_kept  (result_kept[q]),
      .drop         (drop[q]),
      .busy         (quad_busy[q])
    );
  end

  assign eg0_valid = eg_valid_q[0] & core_port_open[GATE_EG + 0];
  assign eg1_valid = eg_valid_q[1] & core_port_open[GATE_EG + 1];
  assign eg2_valid = eg_valid_q[2] & core_port_open[GATE_EG + 2];
  assign eg3_valid = eg_valid_q[3] & core_port_open[GATE_EG + 3];
  assign eg0_data = eg_data_q[0];
  assign eg1_data = eg_data_q[1];
  assign eg2_data = eg_data_q[2];
  assign eg3_data = eg_data_q[3];

  // Release
  logic [1:0][TAG_W-1:0] lane_tag;
  logic rel_valid_q;

  assign lane_tag[0] = lane[0].tag;
  assign lane_tag[1] = lane[1].tag;

  mre_release u_release (
    .clk            (release_clk),
    .rst            (rst),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_handle   (alloc_handle),
    .alloc_bitmap   (alloc_bitmap),
    .alloc_list     (alloc_list),
    .free_tag_valid (free_tag_valid),
    .free_tag       (free_tag),
    .lane_valid     (lane_valid),
    .lane_tag       (lane_tag),
    .lane_ready     (lane_ready),
    .wk_valid       (wk_valid),
    .wk_tag         (wk.tag),
    .wk_ready       (wk_ready),
    .bm_done_valid  (bm_done_valid),
    .bm_done_tag    (bm_done_tag),
    .ls_done_valid  (ls_done_valid),
    .ls_done_tag    (ls_done_tag),
    .result_valid   (result_valid),
    .result_tag     (result_tag),
    .result_kept    (result_kept),
    .rel_valid      (rel_valid_q),
    .rel_handle     (rel_handle),
    .rel_count      (rel_count),
    .busy           (release_busy)
  );

  assign rel_valid = rel_valid_q & core_port_open[GATE_REL];

  // Scan outputs are driven once the chains are stitched
  assign scan_out = 8'd0;

endmodule
