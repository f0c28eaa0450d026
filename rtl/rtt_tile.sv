// Ray traversal tile

module rtt_tile #(
  parameter int RAYS        = 16,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   ray_in_valid,
  output logic                   ray_in_ready,
  input  logic [287:0]           ray_in_data,

  output logic                   node_req_valid,
  input  logic                   node_req_ready,
  output logic [31:0]            node_req_index,
  output logic [7:0]             node_req_tag,

  input  logic                   node_fill_valid,
  output logic                   node_fill_ready,
  input  logic [255:0]           node_fill_data,
  input  logic [7:0]             node_fill_tag,

  output logic                   leaf_out_valid,
  input  logic                   leaf_out_ready,
  output logic [31:0]            leaf_out_node,
  output logic [31:0]            leaf_out_tmax,
  output logic [7:0]             leaf_out_type,
  output logic [7:0]             leaf_out_slot,

  input  logic                   leaf_res_valid,
  input  logic                   leaf_res_hit,
  input  logic [31:0]            leaf_res_tmax,
  input  logic [7:0]             leaf_res_slot,
  input  logic [7:0]             leaf_res_type,

  output logic                   ray_done_valid,
  input  logic                   ray_done_ready,
  output logic [23:0]            ray_done_id,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  localparam int SLOT_BITS = $clog2(RAYS);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic rst;
  logic apb_rst;
  logic core_reset_synced;
  logic apb_reset_synced;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .test_mode  (test_mode),
    .rst        (rst),
    .rst_synced (core_reset_synced)
  );

  reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n_async(apb_rst_n),
    .test_mode  (test_mode),
    .rst        (apb_rst),
    .rst_synced (apb_reset_synced)
  );

  // Hold the handshake outputs low in reset
  // Gate each with its domain's synchronized reset, which asserts at once. The registers behind them clear only
  // at the first clock edge of a reset, and a transfer at that edge would be lost.
  logic intake_ready;
  logic request_valid;
  logic fill_ready;
  logic leaf_valid;
  logic done_valid;
  logic slave_ready;
  logic slave_error;

  assign ray_in_ready = intake_ready && !core_reset_synced;
  assign node_req_valid = request_valid && !core_reset_synced;
  assign node_fill_ready = fill_ready && !core_reset_synced;
  assign leaf_out_valid = leaf_valid && !core_reset_synced;
  assign ray_done_valid = done_valid && !core_reset_synced;
  assign apb_pready = slave_ready && !apb_reset_synced;
  assign apb_pslverr = slave_error && !apb_reset_synced;

  // Cycle phase, even first after reset
  logic odd;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // Configuration
  logic        apb_req;
  logic        apb_req_write;
  logic [3:0]  apb_req_index;
  logic [31:0] apb_req_wdata;
  logic        regs_ack;
  logic [31:0] regs_rdata;
  logic        cfg_enable;
  logic [31:0] cfg_root;
  logic        root_pending;
  logic        cache_flush;
  logic        tile_empty;
  logic [5:0]  slots_in_use;

  logic        ev_ray_done;
  logic        ev_bad_ray;
  logic        ev_visit;
  logic        ev_miss;
  logic        ev_leaf_out;
  logic [2:0]  ev_stack_drop;
  logic        ev_restart;
  logic        ev_trail_error;
  logic        ev_leaf_error;
  logic        ev_dropped_fill;

  apb_slave #(.RAYS(RAYS)) u_apb_slave (
    .clk           (apb_clk),
    .rst           (apb_rst),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (slave_ready),
    .pslverr       (slave_error),
    .req           (apb_req),
    .req_write     (apb_req_write),
    .req_index     (apb_req_index),
    .req_wdata     (apb_req_wdata),
    .ack_async     (regs_ack),
    .rdata_async   (regs_rdata),
    .core_rst_async(rst)
  );

  core_regs u_core_regs (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .req_async      (apb_req),
    .req_write      (apb_req_write),
    .req_index      (apb_req_index),
    .req_wdata      (apb_req_wdata),
    .ack            (regs_ack),
    .rdata          (regs_rdata),
    .cfg_enable     (cfg_enable),
    .cfg_root       (cfg_root),
    .root_pending   (root_pending),
    .cache_flush    (cache_flush),
    .tile_empty     (tile_empty),
    .slots_in_use   (slots_in_use),
    .ev_ray_done    (ev_ray_done),
    .ev_visit       (ev_visit),
    .ev_miss        (ev_miss),
    .ev_leaf_out    (ev_leaf_out),
    .ev_stack_drop  (ev_stack_drop),
    .ev_restart     (ev_restart),
    .ev_trail_error (ev_trail_error),
    .ev_leaf_error  (ev_leaf_error),
    .ev_dropped_fill(ev_dropped_fill),
    .ev_bad_ray     (ev_bad_ray)
  );

  // Intake
  logic [RAYS-1:0]      slot_free;
  logic                 intake_valid;
  logic [SLOT_BITS-1:0] intake_slot;
  logic [255:0]         intake_data;
  logic [31:0]          intake_tmax;
  logic                 intake_busy;

  ray_intake #(.RAYS(RAYS)) u_ray_intake (
    .clk          (core_clk),
    .rst          (rst),
    .odd          (odd),
    .accept_enable(cfg_enable && !root_pending),
    .ray_in_valid (ray_in_valid),
    .ray_in_ready (intake_ready),
    .ray_in_data  (ray_in_data),
    .slot_free    (slot_free),
    .write_valid  (intake_valid),
    .write_slot   (intake_slot),
    .write_data   (intake_data),
    .write_tmax   (intake_tmax),
    .busy         (intake_busy),
    .ev_bad_ray   (ev_bad_ray)
  );

  // Pass pipeline, C1 to C14
  logic                 c1_valid;
  logic [SLOT_BITS-1:0] c1_slot;
  logic                 c2_valid;
  logic [SLOT_BITS-1:0] c2_slot;
  logic [31:0]          c2_node;
  logic                 c3_valid;
  logic [SLOT_BITS-1:0] c3_slot;
  logic                 c4_kill;
  logic [14:4]          stage_valid;
  logic [SLOT_BITS-1:0] stage_slot [4:14];

  // Scheduler
  logic                 credit_ok;
  logic                 issue_valid;
  logic [SLOT_BITS-1:0] issue_slot;
  logic                 wb_valid;
  logic [SLOT_BITS-1:0] wb_slot;
  logic [31:0]          wb_node;
  logic                 fin_valid;
  logic [SLOT_BITS-1:0] fin_slot;
  logic                 c3_hit;
  logic                 c3_park;
  logic                 park_valid_q;
  logic [SLOT_BITS-1:0] park_slot_q;
  logic [RAYS-1:0]      wake;
  logic [RAYS-1:0]      leaves_zero;
  logic [RAYS-1:0]      leaves_over;
  logic                 free_valid;
  logic [SLOT_BITS-1:0] free_slot;
  logic [RAYS-1:0]      slot_retire;
  logic                 tile_idle;
  logic                 cache_idle;

  scheduler #(.RAYS(RAYS)) u_scheduler (
    .clk         (core_clk),
    .rst         (rst),
    .odd         (odd),
    .credit_ok   (credit_ok),
    .issue_valid (issue_valid),
    .issue_slot  (issue_slot),
    .intake_valid(intake_valid),
    .intake_slot (intake_slot),
    .wb_valid    (wb_valid),
    .wb_slot     (wb_slot),
    .fin_valid   (fin_valid),
    .fin_slot    (fin_slot),
    .park_valid  (park_valid_q),
    .park_slot   (park_slot_q),
    .wake        (wake),
    .leaves_zero (leaves_zero),
    .leaves_over (leaves_over),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .slot_free   (slot_free),
    .slot_retire (slot_retire),
    .tile_idle   (tile_idle),
    .slots_in_use(slots_in_use)
  );

  // A ray held in intake or offered at the port keeps the old root
  assign tile_empty = tile_idle && cache_idle && !intake_busy && !intake_ready;

  // Shift valid and slot down the stages, dropping a pass that misses in C3
  always_ff @(posedge core_clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_kill <= 1'b0;
      stage_valid <= '0;
    end else begin
      c1_valid <= issue_valid;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
      c4_kill <= c3_valid && !c3_hit;
      stage_valid <= {stage_valid[13:4], c3_valid && c3_hit};
    end
  end

  always_ff @(posedge core_clk) begin
    c1_slot <= issue_slot;
    c2_slot <= c1_slot;
    c3_slot <= c2_slot;
    stage_slot[4] <= c3_slot;
    for (int stage = 5; stage <= 14; stage++) begin
      stage_slot[stage] <= stage_slot[stage - 1];
    end
  end

  // Park one cycle after C3 to keep the tag compare off the slot state. A wake in that cycle still finds the slot.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      park_valid_q <= 1'b0;
    end else begin
      park_valid_q <= c3_valid && c3_park;
    end
  end

  always_ff @(posedge core_clk) begin
    park_slot_q <= c3_slot;
  end

  // Capture the node pointer for the C2 lookup
  logic c2_node_clock;
  logic [31:0] issue_node;

  clock_gate #(.SIZE(5)) u_c2_node_gate (
    .clk        (core_clk),
    .enable     (c1_valid),
    .test_enable(scan_en),
    .gated_clk  (c2_node_clock)
  );

  always_ff @(posedge c2_node_clock) begin
    c2_node <= issue_node;
  end

  // Ray SRAM: C2 reads on even cycles, intake writes and retire reads on odd cycles
  logic                 ray_ram_enable;
  logic                 ray_ram_write;
  logic [5:0]           ray_ram_address;
  logic [255:0]         ray_ram_data;
  logic                 retire_read;
  logic [SLOT_BITS-1:0] retire_slot;

  always_comb begin
    if (!odd) begin
      ray_ram_enable = c2_valid;
      ray_ram_write = 1'b0;
      ray_ram_address = 6'(c2_slot);
    end else if (intake_valid) begin
      ray_ram_enable = 1'b1;
      ray_ram_write = 1'b1;
      ray_ram_address = 6'(intake_slot);
    end else begin
      ray_ram_enable = retire_read;
      ray_ram_write = 1'b0;
      ray_ram_address = 6'(retire_slot);
    end
  end

  ray_store_ram u_ray_ram (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .enable      (ray_ram_enable),
    .write_enable(ray_ram_write),
    .address     (ray_ram_address),
    .write_data  (intake_data),
    .read_data   (ray_ram_data)
  );

  // Capture ray data at the end of C3 and hold it through C5. The next pass captures at the end of its own C3, which is the edge where the lanes take this one.
  logic [223:0] ray_static;

  for (genvar word = 0; word < 7; word++) begin : g_ray_capture
    logic word_clock;

    clock_gate #(.SIZE(5)) u_gate (
      .clk        (core_clk),
      .enable     (c3_valid),
      .test_enable(scan_en),
      .gated_clk  (word_clock)
    );

    always_ff @(posedge word_clock) begin
      ray_static[32*word +: 32] <= ray_ram_data[32*word +: 32];
    end
  end

  // Register file
  logic [RAYS-1:0]      result_hits;
  logic [31:0]          result_tmax;
  logic [SLOT_BITS-1:0] leaf_read_slot;
  logic [31:0]          leaf_read_tmax;
  logic [31:0]          cull_tmax;

  ray_state_file #(.RAYS(RAYS)) u_ray_state_file (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .intake_valid(intake_valid),
    .intake_slot (intake_slot),
    .intake_node (cfg_root),
    .intake_tmax (intake_tmax),
    .wb_valid    (wb_valid),
    .wb_slot     (wb_slot),
    .wb_node     (wb_node),
    .result_hits (result_hits),
    .result_tmax (result_tmax),
    .issue_slot  (c1_slot),
    .issue_node  (issue_node),
    .cull_slot   (stage_slot[12]),
    .cull_tmax   (cull_tmax),
    .leaf_slot   (leaf_read_slot),
    .leaf_tmax   (leaf_read_tmax)
  );

  // Retire
  ray_retire #(.RAYS(RAYS)) u_ray_retire (
    .clk           (core_clk),
    .rst           (rst),
    .odd           (odd),
    .slot_retire   (slot_retire),
    .intake_write  (intake_valid),
    .read_valid    (retire_read),
    .read_slot     (retire_slot),
    .read_id       (ray_ram_data[247:224]),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .ray_done_valid(done_valid),
    .ray_done_ready(ray_done_ready),
    .ray_done_id   (ray_done_id),
    .ev_ray_done   (ev_ray_done)
  );

  // Node cache
  logic [511:0] node_data;

  node_cache #(.RAYS(RAYS)) u_node_cache (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .odd            (odd),
    .lk_valid       (c2_valid),
    .lk_slot        (c2_slot),
    .lk_node        (c2_node),
    .c3_hit         (c3_hit),
    .c3_park        (c3_park),
    .node_data      (node_data),
    .wake           (wake),
    .flush          (cache_flush),
    .node_req_valid (request_valid),
    .node_req_ready (node_req_ready),
    .node_req_index (node_req_index),
    .node_req_tag   (node_req_tag),
    .node_fill_valid(node_fill_valid),
    .node_fill_ready(fill_ready),
    .node_fill_data (node_fill_data),
    .node_fill_tag  (node_fill_tag),
    .ev_miss        (ev_miss),
    .ev_dropped_fill(ev_dropped_fill),
    .idle           (cache_idle)
  );

  // Box-test lanes
  logic        out_valid;
  logic [31:0] out_child_base;
  logic [2:0]  out_int_count;
  logic [17:0] out_int_child;
  logic [2:0]  out_leaf_count;
  logic [17:0] out_leaf_child;
  logic [47:0] out_leaf_type;

  box_lanes u_box_lanes (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (stage_valid[5]),
    .in_node       (node_data),
    .in_origin     (ray_static[95:0]),
    .in_invdir     (ray_static[191:96]),
    .in_tmin       (ray_static[223:192]),
    .cull_tmax     (cull_tmax),
    .out_valid     (out_valid),
    .out_child_base(out_child_base),
    .out_int_count (out_int_count),
    .out_int_child (out_int_child),
    .out_leaf_count(out_leaf_count),
    .out_leaf_child(out_leaf_child),
    .out_leaf_type (out_leaf_type)
  );

  // Traversal control
  logic [2:0]           lq_push_count;
  logic [6*32-1:0]      lq_push_node;
  logic [47:0]          lq_push_type;
  logic [SLOT_BITS-1:0] lq_push_slot;

  traverse_ctrl #(.RAYS(RAYS)) u_traverse_ctrl (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .c1_valid      (c1_valid),
    .c1_slot       (c1_slot),
    .intake_valid  (intake_valid),
    .intake_slot   (intake_slot),
    .c14_valid     (stage_valid[14]),
    .c14_slot      (stage_slot[14]),
    .c14_child_base(out_child_base),
    .c14_int_count (out_int_count),
    .c14_int_child (out_int_child),
    .c14_leaf_count(out_leaf_count),
    .c14_leaf_child(out_leaf_child),
    .c14_leaf_type (out_leaf_type),
    .root          (cfg_root),
    .wb_valid      (wb_valid),
    .wb_slot       (wb_slot),
    .wb_node       (wb_node),
    .fin_valid     (fin_valid),
    .fin_slot      (fin_slot),
    .lq_push_count (lq_push_count),
    .lq_push_node  (lq_push_node),
    .lq_push_type  (lq_push_type),
    .lq_push_slot  (lq_push_slot),
    .ev_stack_drop (ev_stack_drop),
    .ev_restart    (ev_restart),
    .ev_trail_error(ev_trail_error),
    .ev_visit      (ev_visit)
  );

  // Leaf hand-off
  leaf_handoff #(.RAYS(RAYS)) u_leaf_handoff (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .credit_ok     (credit_ok),
    .issue         (issue_valid),
    .c4_kill       (c4_kill),
    .c4_valid      (stage_valid[4]),
    .c5_valid      (stage_valid[5]),
    .c5_types      (node_data[207:160]),
    .lq_push_count (lq_push_count),
    .lq_push_node  (lq_push_node),
    .lq_push_type  (lq_push_type),
    .lq_push_slot  (lq_push_slot),
    .leaf_out_valid(leaf_valid),
    .leaf_out_ready(leaf_out_ready),
    .leaf_out_node (leaf_out_node),
    .leaf_out_tmax (leaf_out_tmax),
    .leaf_out_type (leaf_out_type),
    .leaf_out_slot (leaf_out_slot),
    .leaf_rd_slot  (leaf_read_slot),
    .leaf_rd_tmax  (leaf_read_tmax),
    .leaf_res_valid(leaf_res_valid),
    .leaf_res_hit  (leaf_res_hit),
    .leaf_res_tmax (leaf_res_tmax),
    .leaf_res_slot (leaf_res_slot),
    .lr_hits       (result_hits),
    .lr_tmax       (result_tmax),
    .leaves_zero   (leaves_zero),
    .leaves_over   (leaves_over),
    .intake_valid  (intake_valid),
    .intake_slot   (intake_slot),
    .ev_leaf_out   (ev_leaf_out),
    .ev_leaf_error (ev_leaf_error)
  );

  // Check the ray SRAM schedule and the lanes latency
  always_ff @(posedge core_clk) begin
    if (!rst) begin
      assert (!(c2_valid && odd));
      assert (!(intake_valid && !odd));
      assert (!(retire_read && !odd));
      assert (!(intake_valid && retire_read));
      assert (out_valid == stage_valid[14]);
    end
  end

endmodule
