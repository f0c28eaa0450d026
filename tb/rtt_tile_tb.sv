// Tile testbench

module rtt_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_ROOT          = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_RAYS_DONE     = 12'h010;
  localparam logic [11:0] REG_NODE_VISITS   = 12'h014;
  localparam logic [11:0] REG_CACHE_MISSES  = 12'h018;
  localparam logic [11:0] REG_LEAVES_OUT    = 12'h01C;
  localparam logic [11:0] REG_STACK_DROPS   = 12'h020;
  localparam logic [11:0] REG_RESTARTS      = 12'h024;
  localparam logic [11:0] REG_ERRORS        = 12'h028;
  localparam logic [11:0] REG_DROPPED_FILLS = 12'h02C;
  localparam logic [11:0] REG_BAD_RAYS      = 12'h030;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_PERIOD_PS = 5003;
  localparam int MAX_RAYS = 2048;
  localparam int PEAK_WINDOW_CYCLES = 20480;
  localparam int RETIRE_RAYS = 1500;
  localparam int HOLD_IDLE_CYCLES = 500;

  // Longest wait from a ray's last result to its ray_done transfer
  function automatic int retire_wait_limit(int rays);
    return 6 * rays + 1;
  endfunction

  // Clocks, resets and cycle count
  logic core_clk = 1'b0;
  logic model_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [63:0] cycle = '0;
  real core_period_ns = 0.9375;
  int core_period_ps;
  int apb_phase_ps;
  bit configured = 1'b0;

  // Tile ports
  logic         ray_in_valid;
  logic         ray_in_ready;
  logic [287:0] ray_in_data;
  logic         node_req_valid;
  logic         node_req_ready;
  logic [31:0]  node_req_index;
  logic [7:0]   node_req_tag;
  logic         node_fill_valid;
  logic         node_fill_ready;
  logic [255:0] node_fill_data;
  logic [7:0]   node_fill_tag;
  logic         leaf_out_valid;
  logic         leaf_out_ready;
  logic [31:0]  leaf_out_node;
  logic [31:0]  leaf_out_tmax;
  logic [7:0]   leaf_out_type;
  logic [7:0]   leaf_out_slot;
  logic         leaf_res_valid;
  logic         leaf_res_hit;
  logic [31:0]  leaf_res_tmax;
  logic [7:0]   leaf_res_slot;
  logic [7:0]   leaf_res_type;
  logic         ray_done_valid;
  logic         ray_done_ready;
  logic [23:0]  ray_done_id;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  logic         started_valid;
  logic [7:0]   started_slot;
  logic [31:0]  started_ray;
  logic [31:0]  started_tmax;
  logic         finished_valid;
  logic [7:0]   finished_slot;
  logic [63:0]  finished_cycle;

  rtt_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .ray_in_valid   (ray_in_valid),
    .ray_in_ready   (ray_in_ready),
    .ray_in_data    (ray_in_data),
    .node_req_valid (node_req_valid),
    .node_req_ready (node_req_ready),
    .node_req_index (node_req_index),
    .node_req_tag   (node_req_tag),
    .node_fill_valid(node_fill_valid),
    .node_fill_ready(node_fill_ready),
    .node_fill_data (node_fill_data),
    .node_fill_tag  (node_fill_tag),
    .leaf_out_valid (leaf_out_valid),
    .leaf_out_ready (leaf_out_ready),
    .leaf_out_node  (leaf_out_node),
    .leaf_out_tmax  (leaf_out_tmax),
    .leaf_out_type  (leaf_out_type),
    .leaf_out_slot  (leaf_out_slot),
    .leaf_res_valid (leaf_res_valid),
    .leaf_res_hit   (leaf_res_hit),
    .leaf_res_tmax  (leaf_res_tmax),
    .leaf_res_slot  (leaf_res_slot),
    .leaf_res_type  (leaf_res_type),
    .ray_done_valid (ray_done_valid),
    .ray_done_ready (ray_done_ready),
    .ray_done_id    (ray_done_id),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  l1_model l1 (
    .clk       (model_clk),
    .rst_n     (core_rst_n),
    .cycle     (cycle),
    .req_valid (node_req_valid),
    .req_ready (node_req_ready),
    .req_index (node_req_index),
    .req_tag   (node_req_tag),
    .fill_valid(node_fill_valid),
    .fill_ready(node_fill_ready),
    .fill_data (node_fill_data),
    .fill_tag  (node_fill_tag)
  );

  dispatch_model dispatch (
    .clk           (model_clk),
    .rst_n         (core_rst_n),
    .cycle         (cycle),
    .ray_in_valid  (ray_in_valid),
    .ray_in_ready  (ray_in_ready),
    .ray_in_data   (ray_in_data),
    .ray_done_valid(ray_done_valid),
    .ray_done_ready(ray_done_ready),
    .ray_done_id   (ray_done_id),
    .started_valid (started_valid),
    .started_slot  (started_slot),
    .started_ray   (started_ray),
    .started_tmax  (started_tmax),
    .finished_valid(finished_valid),
    .finished_slot (finished_slot),
    .finished_cycle(finished_cycle)
  );

  intersection_model intersection (
    .clk           (model_clk),
    .rst_n         (core_rst_n),
    .cycle         (cycle),
    .leaf_out_valid(leaf_out_valid),
    .leaf_out_ready(leaf_out_ready),
    .leaf_out_node (leaf_out_node),
    .leaf_out_tmax (leaf_out_tmax),
    .leaf_out_type (leaf_out_type),
    .leaf_out_slot (leaf_out_slot),
    .leaf_res_valid(leaf_res_valid),
    .leaf_res_hit  (leaf_res_hit),
    .leaf_res_tmax (leaf_res_tmax),
    .leaf_res_slot (leaf_res_slot),
    .leaf_res_type (leaf_res_type),
    .started_valid (started_valid),
    .started_slot  (started_slot),
    .started_ray   (started_ray),
    .started_tmax  (started_tmax),
    .finished_valid(finished_valid),
    .finished_slot (finished_slot),
    .finished_cycle(finished_cycle)
  );

  apb_master apb (
    .clk    (apb_clk),
    .rst_n  (apb_rst_n),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .paddr  (apb_paddr),
    .pwdata (apb_pwdata),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr)
  );

  string test = "workload";
  int seed = 1;
  int watchdog_cycles = 400000;
  int slots = 0;
  int errors = 0;
  string first_error;

  // Case data
  logic [31:0] params [5];
  logic [71:0] counters [MAX_RAYS];
  logic [31:0] case_root;
  int case_rays = 0;
  int case_records = 0;
  int case_nodes = 0;

  bit background = 1'b0;

  // Counter values expected since the last core reset
  longint tally_visits = 0;
  longint tally_restarts = 0;
  longint tally_drops = 0;
  longint tally_trail_errors = 0;

  // Generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_period_ps = int'(core_period_ns * 1000.0 / 2.0) * 2;
    wait (configured);
    forever begin
      #(core_period_ps / 2 * 1ps);
      core_clk = !core_clk;
    end
  end

  initial begin
    wait (configured);
    #(apb_phase_ps * 1ps);
    forever begin
      #(APB_PERIOD_PS / 2 * 1ps);
      apb_clk = 1'b1;
      #((APB_PERIOD_PS - APB_PERIOD_PS / 2) * 1ps);
      apb_clk = 1'b0;
    end
  end

  // Run the port models a twentieth of a period after each rising edge of core_clk. Inputs then change just
  // after the edge, so a register that captures on the falling edge takes a different value.
  always @(posedge core_clk) begin
    #(core_period_ps / 20 * 1ps);
    model_clk = 1'b1;
  end

  always @(negedge core_clk) begin
    model_clk = 1'b0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Reporting
  function automatic void report(string text);
    $display("[%0t] ERROR bench: cycle %0d: %s", $realtime, cycle, text);
    if (errors == 0) begin
      first_error = text;
    end
    errors++;
  endfunction

  function automatic int error_count();
    return errors + l1.errors + dispatch.errors + intersection.errors + apb.errors;
  endfunction

  function automatic string first_failure();
    if (errors > 0) begin
      return first_error;
    end
    if (l1.errors > 0) begin
      return {"l1: ", l1.first_error};
    end
    if (dispatch.errors > 0) begin
      return {"dispatch: ", dispatch.first_error};
    end
    if (intersection.errors > 0) begin
      return {"intersection: ", intersection.first_error};
    end
    return {"apb: ", apb.first_error};
  endfunction

  task automatic fail(string reason);
    check_constant_bits();
    $display("[%0t] cycle %0d: test %s stops", $realtime, cycle, test);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // End the run shortly after the first error, so that a few more are printed
  initial begin
    wait (configured);
    forever begin
      @(negedge core_clk);
      if (error_count() > 0) begin
        repeat (200) @(negedge core_clk);
        fail(first_failure());
      end
    end
  end

  // Stop a run that hangs
  initial begin
    wait (configured);
    repeat (watchdog_cycles) @(posedge core_clk);
    $display("[%0t] cycle %0d: watchdog: %0d rays in flight, %0d waiting, %0d L1 requests open, %0d results queued",
             $realtime, cycle, dispatch.in_flight, dispatch.waiting.size(), l1.open.size(),
             intersection.answers.size());
    $display("[%0t] cycle %0d: watchdog: valid/ready ray_in %0b%0b node_req %0b%0b node_fill %0b%0b leaf_out %0b%0b ray_done %0b%0b",
             $realtime, cycle, ray_in_valid, ray_in_ready, node_req_valid, node_req_ready, node_fill_valid,
             node_fill_ready, leaf_out_valid, leaf_out_ready, ray_done_valid, ray_done_ready);
    for (int s = 0; s < slots; s++) begin
      if (dispatch.busy[s]) begin
        $display("[%0t] cycle %0d: watchdog: slot %0d holds ray %0d, %0d of %0d leaves seen, %0d results owed",
                 $realtime, cycle, s, dispatch.slot_ray[s], intersection.position[s],
                 intersection.leaf_count(dispatch.slot_ray[s]), intersection.outstanding[s]);
      end
    end
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
  end

  // Check control outputs for unknown values once out of reset
  always @(negedge core_clk) begin
    if (core_rst_n && cycle > 64 && $isunknown({ray_in_ready, node_req_valid, node_fill_ready, leaf_out_valid,
                                                ray_done_valid})) begin
      report("unknown value on a core control output");
    end
  end

  // Check that the core outputs change only at a rising edge of core_clk. The outputs are taken with the
  // models' inputs and compared at the next rising edge, before the edge updates them.
  logic [148:0] outputs_now;
  logic [148:0] outputs_early;
  bit           outputs_held = 1'b0;

  assign outputs_now = {ray_in_ready, node_req_valid, node_req_index, node_req_tag, node_fill_ready, leaf_out_valid,
                        leaf_out_node, leaf_out_tmax, leaf_out_type, leaf_out_slot, ray_done_valid, ray_done_id};

  always @(posedge model_clk) begin
    outputs_early = outputs_now;
    outputs_held = core_rst_n;
  end

  always @(posedge core_clk) begin
    if (outputs_held && core_rst_n && cycle > 64 && outputs_now !== outputs_early) begin
      report($sformatf("core outputs changed between clock edges: leaf_out %0b %08h %08h %02h slot %0d, node_req %0b %08h, ray_done %0b %06h",
                       leaf_out_valid, leaf_out_node, leaf_out_tmax, leaf_out_type, leaf_out_slot, node_req_valid,
                       node_req_index, ray_done_valid, ray_done_id));
    end
    outputs_held = 1'b0;
  end

  always @(negedge apb_clk) begin
    if (apb_rst_n && cycle > 64 && $isunknown({apb_pready, apb_pslverr})) begin
      report("unknown value on apb_pready or apb_pslverr");
    end
  end

  // Check that the handshake outputs of a domain are 0 at every edge of its reset, the first one included. The
  // check starts after the power-up reset, since the synchronizers only assert at an edge or a falling reset.
  bit reset_edges_checked = 1'b0;
  int core_reset_edge = 0;
  int apb_reset_edge = 0;
  int core_first_edges = 0;
  int apb_first_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_reset_edge = 0;
    end else begin
      core_reset_edge++;
      core_first_edges += int'(reset_edges_checked && core_reset_edge == 1);
      if (reset_edges_checked &&
          {ray_in_ready, node_fill_ready, node_req_valid, leaf_out_valid, ray_done_valid} !== 5'b0) begin
        report($sformatf("edge %0d of a core reset: ray_in_ready %b (ray_in_valid %b) node_fill_ready %b node_req_valid %b leaf_out_valid %b ray_done_valid %b",
                         core_reset_edge, ray_in_ready, ray_in_valid, node_fill_ready, node_req_valid, leaf_out_valid,
                         ray_done_valid));
      end
    end
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n) begin
      apb_reset_edge = 0;
    end else begin
      apb_reset_edge++;
      apb_first_edges += int'(reset_edges_checked && apb_reset_edge == 1);
      if (reset_edges_checked && {apb_pready, apb_pslverr} !== 2'b0) begin
        report($sformatf("edge %0d of an APB reset: apb_pready %b apb_pslverr %b with psel %b penable %b", apb_reset_edge,
                         apb_pready, apb_pslverr, apb_psel, apb_penable));
      end
    end
  end

  // Watch the bits of leaf_out_slot and node_req_tag that must be 0 from power-up on. RAYS of 16 to 32 leaves
  // SLOT_BITS at 4 or 5, so both counts are kept until the ID register tells which one applies.
  longint slot_wrong_cycles [4:5] = '{0, 0};
  longint slot_wrong_first [4:5] = '{-1, -1};
  logic [7:0] slot_wrong_value [4:5] = '{8'h00, 8'h00};
  longint tag_wrong_cycles [4:5] = '{0, 0};
  longint tag_wrong_first [4:5] = '{-1, -1};
  logic [7:0] tag_wrong_value [4:5] = '{8'h00, 8'h00};
  bit constant_bits_checked = 1'b0;

  always @(posedge core_clk) begin
    for (int low = 4; low <= 5; low++) begin
      if ((leaf_out_slot >> low) !== 8'd0) begin
        if (slot_wrong_cycles[low] == 0) begin
          slot_wrong_first[low] = longint'(cycle);
          slot_wrong_value[low] = leaf_out_slot;
        end
        slot_wrong_cycles[low]++;
      end
      if ((node_req_tag >> low) !== 8'd0) begin
        if (tag_wrong_cycles[low] == 0) begin
          tag_wrong_first[low] = longint'(cycle);
          tag_wrong_value[low] = node_req_tag;
        end
        tag_wrong_cycles[low]++;
      end
    end
  end

  // Report them at the end of the run, once RAYS is known
  function automatic void check_constant_bits();
    int low = $clog2(slots);

    if (constant_bits_checked || low < 4 || low > 5) begin
      return;
    end
    constant_bits_checked = 1'b1;
    if (slot_wrong_cycles[low] != 0) begin
      report($sformatf("leaf_out_slot[7:%0d] not 0 in %0d cycles, the first in cycle %0d (leaf_out_slot %02h)", low,
                       slot_wrong_cycles[low], slot_wrong_first[low], slot_wrong_value[low]));
    end
    if (tag_wrong_cycles[low] != 0) begin
      report($sformatf("node_req_tag[7:%0d] not 0 in %0d cycles, the first in cycle %0d (node_req_tag %02h)", low,
                       tag_wrong_cycles[low], tag_wrong_first[low], tag_wrong_value[low]));
    end
  endfunction

  // Register access
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    logic aborted;
    apb.transfer(write, address, wdata, rdata, error, aborted);
    if (aborted) begin
      error = 1'b1;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    reg_access(1'b0, address, '0, data, error);
    if (error) begin
      report($sformatf("APB read of 0x%03h ended with pslverr", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    reg_access(1'b1, address, data, unused, error);
    if (error) begin
      report($sformatf("APB write of 0x%03h ended with pslverr", address));
    end
  endtask

  // Repeat an access that ends with pslverr while the core leaves reset
  task automatic reg_access_retry(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                  output logic [31:0] rdata);
    logic error;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_access(write, address, wdata, rdata, error);
      if (!error) begin
        return;
      end
    end
    report($sformatf("APB access to 0x%03h still ends with pslverr after 40 attempts", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      report($sformatf("%s reads %0d (0x%08h), expected %0d (0x%08h)", name, value, value, expected, expected));
    end
  endtask

  // Resets
  realtime core_reset_time;

  // Pick a point at least a tenth of a period from either clock edge, counted from a falling edge
  function automatic int quiet_offset(int period);
    int margin = period / 10;
    int offset = $urandom_range(margin, period / 2 - margin);
    return $urandom_range(1) ? offset : offset + period / 2;
  endfunction

  function automatic void core_reset_begin();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    tally_visits = 0;
    tally_restarts = 0;
    tally_drops = 0;
    tally_trail_errors = 0;
    dispatch.waiting.delete();
  endfunction

  task automatic core_reset_pulse();
    @(negedge core_clk);
    #(quiet_offset(core_period_ps) * 1ps);
    core_reset_begin();
    #(CORE_RESET_CYCLES * core_period_ps * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    @(negedge apb_clk);
    #(quiet_offset(APB_PERIOD_PS) * 1ps);
    apb_rst_n = 1'b0;
    #(APB_RESET_CYCLES * APB_PERIOD_PS * 1ps);
    apb_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    @(negedge core_clk);
    #(quiet_offset(core_period_ps) * 1ps);
    core_reset_begin();
    apb_rst_n = 1'b0;
    #(APB_RESET_CYCLES * APB_PERIOD_PS * 1ps);
    apb_rst_n = 1'b1;
    #((CORE_RESET_CYCLES * core_period_ps - APB_RESET_CYCLES * APB_PERIOD_PS) * 1ps);
    core_rst_n = 1'b1;
  endtask

  // A domain's cycle 0 begins at the second rising edge that samples its reset high
  task automatic wait_apb_cycle_zero();
    @(posedge apb_rst_n);
    repeat (2) @(posedge apb_clk);
  endtask

  task automatic load_in_core_reset(string name);
    @(negedge core_rst_n);
    repeat (2) @(negedge core_clk);
    load_case(name);
  endtask

  // Offer a ray and a stray fill from the release on, a stray result in cycle 0, then enable intake
  task automatic restart_after_core_reset();
    logic [31:0] value;
    int slot;

    @(posedge core_rst_n);
    dispatch.send(0);
    l1.send_stray(8'($urandom()));
    repeat (2) @(posedge core_clk);
    slot = $urandom_range(1) ? $urandom_range(slots - 1) : $urandom_range(slots, 255);
    intersection.send_stray(slot);
    reg_access_retry(1'b1, REG_ROOT, case_root, value);
    reg_access_retry(1'b1, REG_CONTROL, 32'd1, value);
  endtask

  task automatic expect_waits(int expected, string what);
    if (apb.wait_states != expected) begin
      report($sformatf("%s took %0d wait states, expected %0d", what, apb.wait_states, expected));
    end
  endtask

  // Case loading
  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Fold the rays retired so far into the expected counters
  function automatic void collect();
    int ray;
    foreach (dispatch.done_rays[i]) begin
      ray = dispatch.done_rays[i];
      tally_visits += longint'(counters[ray][71:40]);
      tally_restarts += longint'(counters[ray][39:24]);
      tally_drops += longint'(counters[ray][23:8]);
      tally_trail_errors += longint'(counters[ray][7:0]);
    end
    dispatch.done_rays.delete();
  endfunction

  task automatic load_case(string name);
    string folder = {"tests/cases/", name};
    string files[8] = '{"params.hex", "nodes.hex", "far.hex", "rays.hex", "leaves.hex", "index.hex",
                        "counters.hex", "visits.hex"};

    foreach (files[i]) begin
      if (!file_exists({folder, "/", files[i]})) begin
        fail($sformatf("missing %s/%s", folder, files[i]));
      end
    end
    collect();
    $readmemh({folder, "/params.hex"}, params);
    case_root = params[0];
    case_rays = int'(params[1]);
    case_records = int'(params[2]);
    case_nodes = int'(params[3]);
    if (case_rays > MAX_RAYS) begin
      fail($sformatf("%s holds %0d rays, more than %0d", folder, case_rays, MAX_RAYS));
    end
    $readmemh({folder, "/counters.hex"}, counters, 0, case_rays - 1);
    l1.load(folder, case_nodes);
    l1.load_far(folder, int'(params[4]));
    dispatch.load(folder, case_rays);
    intersection.load(folder, case_rays, case_records);
    $display("[%0t] cycle %0d: case %s: root %08h, %0d rays, %0d leaf records, %0d nodes", $realtime, cycle, name,
             case_root, case_rays, case_records, case_nodes);
  endtask

  // Traffic
  function automatic void send_rays(int first, int count);
    for (int r = first; r < first + count && r < case_rays; r++) begin
      dispatch.send(r);
    end
  endfunction

  function automatic bit quiet();
    return dispatch.idle() && intersection.idle() && l1.idle() && !leaf_out_valid && !ray_done_valid &&
           !node_req_valid;
  endfunction

  task automatic wait_quiet(string label);
    longint start = cycle;
    while (!quiet()) begin
      @(negedge core_clk);
    end
    repeat (4) @(negedge core_clk);
    $display("[%0t] cycle %0d: %s: quiet after %0d cycles, %0d rays retired, %0d leaves", $realtime, cycle, label,
             cycle - start, dispatch.completed, intersection.leaves);
  endtask

  task automatic run_rays(int first, int count, string label);
    send_rays(first, count);
    wait_quiet(label);
  endtask

  task automatic enable_tile(logic [31:0] root);
    reg_write(REG_ROOT, root);
    reg_write(REG_CONTROL, 32'd1);
  endtask

  function automatic void set_traffic(int l1_min, int l1_max, int leaf_min, int leaf_max, int mode, int gap);
    l1.latency_min = l1_min;
    l1.latency_max = l1_max;
    intersection.latency_min = leaf_min;
    intersection.latency_max = leaf_max;
    l1.ready_mode = mode;
    intersection.ready_mode = mode;
    dispatch.ready_mode = mode;
    dispatch.gap_max = gap;
  endfunction

  // Drain check: the tile is empty and every counter matches the traffic since the last core reset
  task automatic drain_check(string label);
    logic [31:0] status;

    wait_quiet(label);
    repeat (8) begin
      @(negedge core_clk);
      if (leaf_out_valid || node_req_valid || ray_done_valid) begin
        report($sformatf("%s: output still valid after the drain (leaf_out %0b node_req %0b ray_done %0b)", label,
                         leaf_out_valid, node_req_valid, ray_done_valid));
      end
    end
    reg_read(REG_STATUS, status);
    if (status[13:8] != 0 || status[0] || status[1]) begin
      report($sformatf("%s: STATUS %08h after the drain: %0d slots in use, root pending %0b, core in reset %0b",
                       label, status, status[13:8], status[0], status[1]));
    end

    collect();
    expect_register(REG_RAYS_DONE, 32'(dispatch.completed), "RAYS_DONE");
    expect_register(REG_NODE_VISITS, 32'(tally_visits), "NODE_VISITS");
    expect_register(REG_CACHE_MISSES, 32'(l1.requests), "CACHE_MISSES");
    expect_register(REG_LEAVES_OUT, 32'(intersection.leaves), "LEAVES_OUT");
    expect_register(REG_STACK_DROPS, 32'(tally_drops), "STACK_DROPS");
    expect_register(REG_RESTARTS, 32'(tally_restarts), "RESTARTS");
    expect_register(REG_ERRORS, 32'(tally_trail_errors + intersection.strays), "ERRORS");
    expect_register(REG_DROPPED_FILLS, 32'(l1.strays), "DROPPED_FILLS");
    expect_register(REG_BAD_RAYS, 32'(dispatch.bad_sent), "BAD_RAYS");
    $display("[%0t] cycle %0d: %s: drained; rays %0d, visits %0d, misses %0d, leaves %0d, drops %0d, restarts %0d",
             $realtime, cycle, label, dispatch.completed, tally_visits, l1.requests, intersection.leaves, tally_drops,
             tally_restarts);
  endtask

  // Runs
  task automatic test_workload();
    longint start;

    load_case("workload");
    enable_tile(case_root);
    set_traffic(10, 60, 1, 40, 1, 2);
    l1.ready_percent = 90;
    intersection.ready_percent = 90;
    dispatch.ready_percent = 90;
    start = cycle;
    run_rays(0, case_rays, "workload");
    $display("FIGURE cycles %0d", cycle - start);
    drain_check("workload");
  endtask

  task automatic test_latency();
    longint longest = 0;
    int misses;

    load_case("latency");
    enable_tile(case_root);
    set_traffic(2, 2, 0, 0, 0, 0);
    run_rays(0, 1, "latency, first pass");

    // Measure the second pass on the warm cache
    misses = l1.requests;
    intersection.leaf_cycles.delete();
    run_rays(0, 1, "latency, second pass");
    if (l1.requests != misses) begin
      report($sformatf("the second pass missed the cache %0d times", l1.requests - misses));
    end
    if (intersection.leaf_cycles.size() < 2) begin
      report($sformatf("the second pass gave %0d leaves, too few to measure", intersection.leaf_cycles.size()));
    end
    for (int i = 1; i < intersection.leaf_cycles.size(); i++) begin
      if (intersection.leaf_cycles[i] - intersection.leaf_cycles[i - 1] > longest) begin
        longest = intersection.leaf_cycles[i] - intersection.leaf_cycles[i - 1];
      end
    end
    $display("[%0t] cycle %0d: %0d leaves in the second pass, longest interval %0d cycles", $realtime, cycle,
             intersection.leaf_cycles.size(), longest);
    $display("FIGURE hit_visit_interval_cycles %0d", longest);
    drain_check("latency");
  endtask

  task automatic test_peak();
    logic [31:0] visits_start;
    logic [31:0] visits_end;
    longint cycle_start;
    longint cycle_end;
    int retired_start;
    int accepted_start;
    int misses_start;
    int next_ray = 0;
    longint rate;

    load_case("peak");
    enable_tile(case_root);
    set_traffic(4, 20, 0, 0, 0, 0);
    l1.forget_requests();
    run_rays(0, case_rays, "peak, warm-up");

    // No set of this scene holds more than two nodes, and an invalid way is chosen before a valid one, so no
    // node may be evicted and requested again
    if (l1.repeats != 0) begin
      report($sformatf("%0d of %0d requests in the warm-up asked again for a node already filled", l1.repeats,
                       l1.requests));
    end

    // Keep every slot busy with fresh IDs
    dispatch.renumber = 1'b1;
    background = 1'b1;
    fork
      while (background) begin
        @(negedge core_clk);
        while (dispatch.waiting.size() < 4) begin
          dispatch.send(next_ray);
          next_ray = (next_ray + 1) % case_rays;
        end
      end
    join_none

    while (dispatch.in_flight < slots) begin
      @(negedge core_clk);
    end
    misses_start = l1.requests;
    retired_start = dispatch.completed;
    accepted_start = dispatch.accepted;
    reg_read(REG_NODE_VISITS, visits_start);
    cycle_start = cycle;
    $display("[%0t] cycle %0d: every slot busy, window opens at %0d visits", $realtime, cycle, visits_start);

    repeat (PEAK_WINDOW_CYCLES) @(negedge core_clk);
    reg_read(REG_NODE_VISITS, visits_end);
    cycle_end = cycle;
    background = 1'b0;

    rate = longint'(visits_end - visits_start) * 1000 / (cycle_end - cycle_start);
    $display("[%0t] cycle %0d: window of %0d cycles: %0d visits, %0d rays retired, %0d taken, %0d misses", $realtime,
             cycle, cycle_end - cycle_start, visits_end - visits_start, dispatch.completed - retired_start,
             dispatch.accepted - accepted_start, l1.requests - misses_start);
    if (dispatch.completed == retired_start || dispatch.accepted == accepted_start) begin
      report("no ray retired or arrived inside the peak window");
    end
    if (l1.requests != misses_start) begin
      report($sformatf("%0d cache misses inside the peak window on a warm cache", l1.requests - misses_start));
    end
    $display("FIGURE peak_visits_per_kcycle %0d", rate);
    drain_check("peak");
  endtask

  task automatic test_backpressure();
    load_case("workload");
    enable_tile(case_root);
    set_traffic(5, 60, 1, 60, 2, 20);
    l1.fill_percent = 60;
    intersection.answer_percent = 80;
    run_rays(0, case_rays, "workload with long ready stretches");
    drain_check("workload with long ready stretches");

    // Leaf-dense nodes with leaf_out_ready held low while rays keep arriving
    load_case("box_edges");
    reg_write(REG_ROOT, case_root);
    set_traffic(5, 30, 1, 10, 0, 0);
    intersection.ready_mode = 3;
    send_rays(0, case_rays);
    repeat (3000) @(negedge core_clk);
    $display("[%0t] cycle %0d: leaf_out_ready held low for 3000 cycles, %0d rays in flight", $realtime, cycle,
             dispatch.in_flight);
    intersection.ready_mode = 2;
    dispatch.ready_mode = 3;
    l1.ready_mode = 2;
    repeat (2000) @(negedge core_clk);
    $display("[%0t] cycle %0d: ray_done_ready held low for 2000 cycles, %0d rays retired", $realtime, cycle,
             dispatch.completed);
    dispatch.ready_mode = 2;
    drain_check("backpressure");
  endtask

  task automatic test_case_run(string name);
    load_case(name);
    enable_tile(case_root);
    set_traffic(5, 50, 0, 30, 1, 4);
    run_rays(0, case_rays, name);
    drain_check(name);
  endtask

  // Wait for a pending root change to take effect and check that intake stayed shut until the tile was empty
  task automatic watch_intake_stop(string label);
    logic [31:0] status;
    int accepted_at_write = dispatch.accepted;
    int in_flight_at_write = dispatch.in_flight;

    while (dispatch.accepted == accepted_at_write && !(dispatch.idle() && quiet())) begin
      @(negedge core_clk);
    end

    // Only the IDs still in the two-entry ray_done queue may be outstanding
    if (dispatch.accepted != accepted_at_write && dispatch.in_flight - 1 > 2) begin
      report($sformatf("%s: a ray was taken with %0d older rays still in flight", label, dispatch.in_flight - 1));
    end
    if (in_flight_at_write == 0) begin
      report($sformatf("%s: no ray in flight at the ROOT write, so the intake stop was not exercised", label));
    end
    do begin
      reg_read(REG_STATUS, status);
    end while (status[0]);
    $display("[%0t] cycle %0d: %s: root took effect, %0d rays had been in flight", $realtime, cycle, label,
             in_flight_at_write);
  endtask

  task automatic test_stack_restart();
    logic [31:0] status;

    load_case("stack_restart");
    enable_tile(case_root);
    set_traffic(5, 50, 0, 30, 1, 4);
    run_rays(0, case_rays / 2, "stack_restart, first half");

    // Move the root while rays restart; they must keep their own root
    send_rays(case_rays / 2, case_rays - case_rays / 2);
    repeat (300) @(negedge core_clk);
    dispatch.paused = 1'b1;
    while (dispatch.presenting) begin
      @(negedge core_clk);
    end
    reg_write(REG_ROOT, case_root ^ 32'h00ff0000);
    $display("[%0t] cycle %0d: root moved with %0d rays in flight", $realtime, cycle, dispatch.in_flight);
    do begin
      reg_read(REG_STATUS, status);
    end while (status[0]);
    repeat (20) @(negedge core_clk);
    if (dispatch.in_flight != 0) begin
      report($sformatf("the root change took effect with %0d rays in flight", dispatch.in_flight));
    end
    reg_write(REG_ROOT, case_root);
    dispatch.paused = 1'b0;
    drain_check("stack_restart");
    $display("[%0t] cycle %0d: %0d restarts, %0d drops, %0d trail-depth errors", $realtime, cycle, tally_restarts,
             tally_drops, tally_trail_errors);
    if (tally_restarts == 0 || tally_trail_errors == 0) begin
      report("the stack_restart case gave no restart or no trail-depth error");
    end
  endtask

  // Per set, miss A into way 0 and B into way 1 half an L1 latency later, then miss C once A's pin is released
  // and B is still pending. More rays to C follow after B's release and before C's fill: they must wait for
  // the fill, because the only line of the set that they could hit holds A.
  task automatic cache_pins();
    localparam int LATENCY = 400;
    localparam int GROUP_RAYS = 27;
    logic [31:0] roots [32];
    int groups;
    int requests;

    load_case("cache_pins");
    if (!file_exists("tests/cases/cache_pins/roots.hex")) begin
      fail("missing tests/cases/cache_pins/roots.hex");
    end
    $readmemh("tests/cases/cache_pins/roots.hex", roots);
    groups = case_rays / GROUP_RAYS;
    if (case_rays % GROUP_RAYS != 0 || groups > 32) begin
      fail($sformatf("cache_pins holds %0d rays, not groups of %0d", case_rays, GROUP_RAYS));
    end
    l1.beat_gap_min = 0;
    l1.beat_gap_max = 0;

    for (int group = 0; group < groups; group++) begin
      int first = GROUP_RAYS * group;

      // Warm the root and the parents
      reg_write(REG_ROOT, roots[group]);
      set_traffic(4, 4, 0, 4, 0, 0);
      run_rays(first, 3, $sformatf("cache_pins, group %0d warm-up", group));

      // Miss A, B and C
      set_traffic(LATENCY, LATENCY, 0, 4, 0, 0);
      requests = l1.requests;
      send_rays(first + 3, 6);
      repeat (LATENCY / 2) @(negedge core_clk);
      send_rays(first + 9, 6);
      repeat (LATENCY / 2 + 100) @(negedge core_clk);
      send_rays(first + 15, 6);

      // Check that C took A's way at once instead of waiting for B's fill
      repeat (80) @(negedge core_clk);
      if (l1.requests - requests != 18) begin
        report($sformatf("cache_pins group %0d: %0d node requests before the fills of B, expected 18", group,
                         l1.requests - requests));
      end

      // Ask for C again between B's release and C's fill
      repeat (LATENCY / 2) @(negedge core_clk);
      send_rays(first + 21, 6);
      wait_quiet($sformatf("cache_pins, group %0d, root %08h", group, roots[group]));
    end
    drain_check("cache_pins");
  endtask

  task automatic test_cache_collide();
    load_case("cache_collide");
    enable_tile(case_root);

    // Sweep the fill timing so that beats close in the C3 of every later pass on the same set
    for (int latency = 0; latency < 24; latency++) begin
      for (int gap = 0; gap < 3; gap++) begin
        reg_write(REG_ROOT, case_root);
        set_traffic(latency, latency, 0, 4, 0, (latency + gap) % 4);
        l1.beat_gap_min = gap;
        l1.beat_gap_max = gap;
        send_rays(0, case_rays);
        wait_quiet($sformatf("cache_collide, L1 latency %0d, beat gap %0d", latency, gap));
      end
    end
    drain_check("cache_collide sweep");
    l1.beat_gap_min = 0;

    // Miss both nodes of an alias pair, which differ in index bit 16, from both sides at once
    load_case("cache_alias");
    for (int round = 0; round < 24; round++) begin
      reg_write(REG_ROOT, case_root);
      set_traffic(2 + round % 6, 12 + round, 0, 4, 0, round % 3);
      send_rays(0, case_rays);
      wait_quiet($sformatf("cache_alias, round %0d", round));
    end

    // Sweep a fixed L1 latency so that a fill closes in the C3 of a pass for its alias
    for (int latency = 0; latency < 24; latency++) begin
      reg_write(REG_ROOT, case_root);
      set_traffic(latency, latency, 0, 4, 0, latency % 3);
      l1.beat_gap_min = latency % 2;
      l1.beat_gap_max = latency % 2;
      send_rays(0, case_rays);
      wait_quiet($sformatf("cache_alias, L1 latency %0d", latency));
    end
    l1.beat_gap_min = 0;
    drain_check("cache_alias");

    // Open every miss-table entry at once, in allocation order, with each node missed just before its alias
    load_case("cache_table");
    for (int round = 0; round < 2; round++) begin
      int expected_open;

      reg_write(REG_ROOT, case_root);
      set_traffic(4, 4, 0, 4, 0, 0);
      send_rays(0, 6);
      wait_quiet($sformatf("cache_table, round %0d warm-up", round));

      // Start the second round with one alias alone, so that the pairs move by one entry
      set_traffic(600, 600, 0, 4, 0, 0);
      l1.most_open = 0;
      for (int position = 0; position < case_rays - 6; position++) begin
        dispatch.send(6 + (position + round) % (case_rays - 6));
        repeat (12) @(negedge core_clk);
      end
      wait_quiet($sformatf("cache_table, round %0d", round));
      expected_open = case_rays - 6 < slots ? case_rays - 6 : slots;
      if (l1.most_open != expected_open) begin
        report($sformatf("cache_table round %0d: at most %0d node requests open at once, expected %0d", round,
                         l1.most_open, expected_open));
      end
    end
    drain_check("cache_table");

    cache_pins();

    // Four or more nodes in every set, so that victims, pins and set waits meet in each of them
    load_case("cache_sets");
    reg_write(REG_ROOT, case_root);
    set_traffic(1, 80, 0, 20, 1, 0);
    l1.beat_gap_max = 6;
    run_rays(0, case_rays, "cache_sets");
    drain_check("cache_sets");

    // Miss-heavy mix on a scene larger than the cache
    load_case("workload");
    reg_write(REG_ROOT, case_root);
    set_traffic(1, 150, 0, 20, 1, 0);
    l1.beat_gap_max = 8;
    run_rays(0, case_rays, "miss-heavy workload");
    drain_check("cache_collide");
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] id;
    logic error;
    logic [11:0] unmapped [8] = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
    logic [31:0] scene_root;

    // Reset values and wait states
    reg_read(REG_ID, id);
    expect_waits(1, "ID read");
    if (id[31:16] != 16'h5254 || id[15:8] != 8'h01) begin
      report($sformatf("ID reads %08h", id));
    end
    expect_register(REG_CONTROL, 32'd0, "CONTROL after reset");
    expect_waits(4, "CONTROL read");
    expect_register(REG_ROOT, 32'd0, "ROOT after reset");
    expect_register(REG_STATUS, 32'd0, "STATUS after reset");
    for (logic [11:0] address = REG_RAYS_DONE; address <= REG_BAD_RAYS; address += 4) begin
      expect_register(address, 32'd0, $sformatf("counter 0x%03h after reset", address));
      expect_waits(4, $sformatf("counter 0x%03h read", address));
    end

    // Byte-address bits are ignored
    for (int low = 1; low < 4; low++) begin
      expect_register(REG_ID | 12'(low), id, $sformatf("ID at 0x%03h", low));
    end

    // Unmapped addresses end with pslverr
    foreach (unmapped[i]) begin
      reg_access(1'b0, unmapped[i], '0, value, error);
      if (!error) begin
        report($sformatf("read of unmapped 0x%03h ended without pslverr", unmapped[i]));
      end
      expect_waits(1, $sformatf("read of unmapped 0x%03h", unmapped[i]));
      reg_access(1'b1, unmapped[i], 32'hffffffff, value, error);
      if (!error) begin
        report($sformatf("write of unmapped 0x%03h ended without pslverr", unmapped[i]));
      end
    end
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address = 12'($urandom_range(13 * 4, 4095));
      reg_access(1'b0, address, '0, value, error);
      if (!error) begin
        report($sformatf("read of unmapped 0x%03h ended without pslverr", address));
      end
    end
    expect_register(REG_CONTROL, 32'd0, "CONTROL after unmapped writes");
    expect_register(REG_ROOT, 32'd0, "ROOT after unmapped writes");

    // CONTROL keeps bit 0 only; ROOT keeps every bit
    reg_write(REG_CONTROL, 32'hffffffff);
    expect_waits(4, "CONTROL write");
    expect_register(REG_CONTROL, 32'd1, "CONTROL after writing ffffffff");
    reg_write(REG_CONTROL, 32'hfffffffe);
    expect_register(REG_CONTROL, 32'd0, "CONTROL after writing fffffffe");
    reg_write(REG_ROOT, 32'ha5a51234);
    expect_register(REG_ROOT, 32'ha5a51234, "ROOT");
    reg_write(REG_ROOT | 12'h003, 32'h5a5aedcb);
    expect_register(REG_ROOT, 32'h5a5aedcb, "ROOT written at 0x00b");

    // Scene A with a stray fill and a bad ray
    load_case("workload");
    enable_tile(case_root);
    set_traffic(5, 40, 0, 20, 1, 2);
    send_rays(0, case_rays / 3);
    repeat (400) @(negedge core_clk);
    reg_read(REG_STATUS, value);
    $display("[%0t] cycle %0d: STATUS %08h in traffic, %0d rays in flight", $realtime, cycle, value,
             dispatch.in_flight);
    if (value[13:8] == 0 || int'(value[13:8]) > slots || (value & ~32'h00003f01) != 0) begin
      report($sformatf("STATUS reads %08h in traffic", value));
    end
    wait_quiet("scene A, first third");
    l1.send_stray(8'($urandom()));
    dispatch.send_bad(1);
    drain_check("scene A");

    // Writes to read-only registers are ignored
    for (logic [11:0] address = REG_ID; address <= REG_BAD_RAYS; address += 4) begin
      if (address == REG_CONTROL || address == REG_ROOT) begin
        continue;
      end
      reg_read(address, previous);
      reg_access(1'b1, address, ~previous, value, error);
      if (error) begin
        report($sformatf("write to read-only 0x%03h ended with pslverr", address));
      end
      expect_register(address, previous, $sformatf("read-only 0x%03h after a write", address));
    end

    // Rewrite ROOT with its own value in mid-traffic
    dispatch.ready_mode = 0;
    send_rays(case_rays / 3, case_rays - case_rays / 3);
    repeat (300) @(negedge core_clk);
    reg_write(REG_ROOT, case_root);
    watch_intake_stop("ROOT rewritten in traffic");
    drain_check("scene A, root rewritten");

    // Scene B at the same addresses and the same root; a stale line gives scene A's answers
    scene_root = case_root;
    load_case("peak");
    if (case_root != scene_root) begin
      report($sformatf("scene B has root %08h and scene A %08h, so the same root cannot be written again",
                       case_root, scene_root));
    end
    reg_write(REG_ROOT, case_root);
    run_rays(0, case_rays, "scene B");
    drain_check("scene B");

    // Root written twice while rays restart; the last value takes effect and the rays keep their own root
    load_case("stack_restart");
    reg_write(REG_ROOT, case_root);
    set_traffic(5, 40, 0, 20, 1, 0);
    dispatch.ready_mode = 0;
    send_rays(0, case_rays);
    repeat (600) @(negedge core_clk);
    reg_write(REG_ROOT, case_root ^ 32'h00ff0000);
    reg_read(REG_STATUS, value);
    if (!value[0] && dispatch.in_flight > 2) begin
      report($sformatf("STATUS %08h shows no root change pending with %0d rays in flight", value,
                       dispatch.in_flight));
    end
    reg_write(REG_ROOT, case_root);
    expect_register(REG_ROOT, case_root, "ROOT after a second write");
    watch_intake_stop("ROOT written twice with restarting rays");
    drain_check("restarting rays across a root change");

    // Accesses during an APB reset are not answered; the core keeps its registers
    fork
      apb_reset_pulse();
      begin
        @(negedge apb_rst_n);
        apb.hold_access(REG_ID, 1);
      end
      begin
        wait_apb_cycle_zero();
        expect_register(REG_CONTROL, 32'd1, "CONTROL in cycle 0 after an APB reset");
      end
    join
    expect_register(REG_ROOT, case_root, "ROOT after an APB reset");

    // Accesses during a core reset end with pslverr, except ID
    fork
      core_reset_pulse();
      restart_after_core_reset();
      begin
        @(negedge core_rst_n);
        #((3 * APB_PERIOD_PS + 1000) * 1ps);
        reg_access(1'b0, REG_STATUS, '0, value, error);
        if (!error) begin
          report($sformatf("STATUS read during a core reset ended without pslverr (%08h)", value));
        end
        expect_waits(1, "STATUS read during a core reset");
        expect_register(REG_ID, id, "ID during a core reset");
      end
    join
    run_rays(1, case_rays - 1, "rays after a core reset");
    drain_check("apb");
  endtask

  task automatic test_leaf_rules();
    int bad_count = 0;

    load_case("workload");
    enable_tile(case_root);
    set_traffic(5, 40, 0, 6, 1, 3);
    intersection.ready_percent = 85;
    intersection.scramble_misses = 1'b1;

    // Inject stray results and bad rays while the case runs
    background = 1'b1;
    fork
      while (background) begin
        int free_slots[$];
        int slot;
        repeat ($urandom_range(100, 400)) @(negedge core_clk);
        if (!background || bad_count >= 40) begin
          break;
        end
        for (int s = 0; s < slots; s++) begin
          if (!dispatch.busy[s] && !dispatch.held[s] && !(dispatch.presenting && dispatch.current_slot == s)) begin
            free_slots.push_back(s);
          end
        end
        if (bad_count % 3 == 2) begin
          intersection.send_stray($urandom_range(slots, 255));
        end else if (free_slots.size() > 0) begin
          slot = free_slots[$urandom_range(free_slots.size() - 1)];
          dispatch.held[slot] = 1'b1;
          @(negedge core_clk);
          intersection.send_stray(slot);
          repeat (8) @(negedge core_clk);
          dispatch.held[slot] = 1'b0;
        end
        dispatch.send_bad(1 + bad_count % 2);
        bad_count++;
      end
    join_none

    send_rays(0, case_rays);
    while (dispatch.completed < case_rays) begin
      @(negedge core_clk);
    end
    background = 1'b0;
    drain_check("leaf_rules");
    $display("[%0t] cycle %0d: %0d stray results, %0d bad rays, %0d results met a leaf_out load of their slot",
             $realtime, cycle, intersection.strays, dispatch.bad_sent, intersection.same_cycle_loads);
    if (intersection.strays == 0 || dispatch.bad_sent == 0 || intersection.same_cycle_loads == 0) begin
      report("no stray result, no bad ray or no result in the load cycle of its slot");
    end
  endtask

  // One ray of about 1,100 leaves whose results are all held until its last leaf has gone out
  task automatic test_leaf_count();
    int slot;
    int leaves_before;

    load_case("leaf_count");
    enable_tile(case_root);
    set_traffic(2, 8, 0, 0, 0, 0);
    slot = $urandom_range(slots - 1);
    dispatch.only_slot = slot;
    intersection.hold_slot = slot;
    intersection.hold_idle_limit = HOLD_IDLE_CYCLES;
    run_rays(0, 1, "leaf_count, results held");
    $display("[%0t] cycle %0d: slot %0d: %0d leaves, at most %0d results held at once, %0d releases while the tile waited, ray_done %0d cycles after the last result",
             $realtime, cycle, slot, intersection.leaves, intersection.held_most, intersection.hold_releases,
             intersection.retire_worst);
    if (intersection.hold_slot >= 0) begin
      report($sformatf("the results of slot %0d were never released", slot));
    end

    // Send the second ray to the same slot, where a late result of the first would lower its tmax
    set_traffic(2, 8, 0, 2, 0, 0);
    leaves_before = intersection.leaves;
    run_rays(1, 1, "leaf_count, second ray in the same slot");
    $display("[%0t] cycle %0d: slot %0d: second ray sent %0d leaves", $realtime, cycle, slot,
             intersection.leaves - leaves_before);
    dispatch.only_slot = -1;
    drain_check("leaf_count");
  endtask

  // Send single-pass rays, a new one for a slot as soon as its ID is taken, and hold each ray's retire wait to
  // the limit
  task automatic test_retire_order();
    int sent = 0;
    int limit = retire_wait_limit(slots);

    load_case("retire_order");
    enable_tile(case_root);
    set_traffic(2, 2, 0, 2, 0, 0);
    intersection.retire_limit = limit;
    dispatch.renumber = 1'b1;
    fork
      while (sent < RETIRE_RAYS) begin
        @(negedge core_clk);
        while (dispatch.waiting.size() < 4 && sent < RETIRE_RAYS) begin
          dispatch.send(sent % case_rays);
          sent++;
        end
      end
    join_none

    while (dispatch.completed < RETIRE_RAYS) begin
      @(negedge core_clk);
      if (cycle % 1000 == 0) begin
        $display("[%0t] cycle %0d: %0d rays retired, longest wait %0d cycles so far", $realtime, cycle,
                 dispatch.completed, intersection.retire_worst);
      end
    end
    $display("[%0t] cycle %0d: %0d rays retired, longest wait from the last result to ray_done %0d cycles (slot %0d), limit %0d, %0d over it",
             $realtime, cycle, dispatch.completed, intersection.retire_worst, intersection.retire_worst_slot, limit,
             intersection.retire_late);
    $display("FIGURE retire_wait_cycles %0d", intersection.retire_worst);
    drain_check("retire_order");
  endtask

  // Assert the core reset between two edges while a handshake output stands at 1, then the APB reset after
  // apb_pready has risen with the access still open
  task automatic reset_first_edges();
    string names[5] = '{"ray_in_ready", "node_fill_ready", "node_req_valid", "leaf_out_valid", "ray_done_valid"};
    logic [4:0] standing;
    int margin = core_period_ps / 10;
    longint start;

    load_case("workload");
    enable_tile(case_root);
    for (int k = 0; k < 5; k++) begin
      set_traffic(5, 60, 0, 30, 1, 0);
      send_rays(0, case_rays);

      // Wait for a falling edge with the output at 1, ray_in_ready only with ray_in_valid
      start = cycle;
      do begin
        @(negedge core_clk);
        standing = {ray_in_ready && ray_in_valid, node_fill_ready, node_req_valid, leaf_out_valid, ray_done_valid};
      end while (!standing[4 - k] && cycle - start < 20000);
      if (!standing[4 - k]) begin
        report($sformatf("%s never stood at 1 in traffic", names[k]));
      end

      // Fall between this falling edge and the next rising one
      fork
        begin
          #($urandom_range(margin, core_period_ps / 2 - margin) * 1ps);
          $display("[%0t] cycle %0d: core reset with %s at 1, %0d rays in flight", $realtime, cycle, names[k],
                   dispatch.in_flight);
          core_reset_begin();
          #(CORE_RESET_CYCLES * core_period_ps * 1ps);
          core_rst_n = 1'b1;
        end
        load_in_core_reset("workload");
        restart_after_core_reset();
      join
      wait_quiet($sformatf("core reset with %s at 1", names[k]));
    end
    drain_check("core resets at a first edge");

    for (int i = 0; i < 12; i++) begin
      logic [11:0] address = i % 2 ? REG_CONTROL : REG_ID;
      int offset = 200 + (i / 2) * (APB_PERIOD_PS - 400) / 5;

      fork
        apb.read_held(address);
        begin
          @(apb.ready_raised);
          #((offset - 100) * 1ps);
          $display("[%0t] cycle %0d: APB reset %0d ps after the edge that raised apb_pready on a read of 0x%03h",
                   $realtime, cycle, offset, address);
          apb_rst_n = 1'b0;
          #(APB_RESET_CYCLES * APB_PERIOD_PS * 1ps);
          apb_rst_n = 1'b1;
        end
      join
      repeat (2) @(posedge apb_clk);
      expect_register(REG_CONTROL, 32'd1, "CONTROL after an APB reset in a held read");
    end
    $display("[%0t] cycle %0d: handshake outputs checked at the first edge of %0d core and %0d APB resets", $realtime,
             cycle, core_first_edges, apb_first_edges);
  endtask

  task automatic test_reset();
    logic [31:0] value;
    logic [31:0] previous;
    logic error;
    longint read_start;
    longint read_cycles;
    int apb_read_cycles;
    realtime late;
    realtime read_end;
    int reads_served = 0;
    int reads_refused = 0;

    dispatch.poke_in_reset = 1'b1;
    l1.poke_in_reset = 1'b1;
    intersection.poke_in_reset = 1'b1;

    reset_first_edges();

    // Core reset alone in mid-traffic, then scene B at the same addresses
    load_case("workload");
    enable_tile(case_root);
    set_traffic(5, 60, 0, 30, 1, 2);
    send_rays(0, case_rays);
    repeat ($urandom_range(300, 1500)) @(negedge core_clk);
    $display("[%0t] cycle %0d: core reset with %0d rays in flight", $realtime, cycle, dispatch.in_flight);
    fork
      core_reset_pulse();
      load_in_core_reset("peak");
      restart_after_core_reset();
    join
    run_rays(1, case_rays - 1, "scene B after a core reset");
    drain_check("core reset");

    // APB reset alone in mid-traffic, in the middle of a counter read
    send_rays(0, case_rays);
    repeat ($urandom_range(100, 600)) @(negedge core_clk);
    $display("[%0t] cycle %0d: APB reset with %0d rays in flight", $realtime, cycle, dispatch.in_flight);
    fork
      reg_access(1'b0, REG_NODE_VISITS, '0, value, error);
      begin
        #($urandom_range(0, 3 * APB_PERIOD_PS) * 1ps);
        apb_reset_pulse();
      end
      begin
        wait_apb_cycle_zero();
        expect_register(REG_CONTROL, 32'd1, "CONTROL in cycle 0 after an APB reset");
      end
    join
    expect_register(REG_ROOT, case_root, "ROOT after an APB reset");
    drain_check("APB reset");

    // New scene at the same addresses
    load_case("workload");
    reg_write(REG_ROOT, case_root);
    run_rays(0, case_rays / 2, "scene A after an APB reset");
    drain_check("scene A after an APB reset");

    // Both resets together in mid-traffic
    send_rays(case_rays / 2, case_rays - case_rays / 2);
    repeat ($urandom_range(200, 800)) @(negedge core_clk);
    $display("[%0t] cycle %0d: both resets with %0d rays in flight", $realtime, cycle, dispatch.in_flight);
    fork
      both_reset_pulse();
      load_in_core_reset("peak");
      restart_after_core_reset();
      begin
        wait_apb_cycle_zero();
        expect_register(REG_ID, {16'h5254, 8'h01, 8'(slots)}, "ID in cycle 0 after both resets");
      end
    join
    run_rays(1, case_rays - 1, "scene B after both resets");
    drain_check("both resets");

    // Time one counter read in core cycles, with a short ray for the restarts of the sweeps
    load_case("workload");
    reg_write(REG_ROOT, case_root);
    set_traffic(2, 10, 0, 4, 0, 0);
    read_start = cycle;
    reg_read(REG_BAD_RAYS, value);
    read_cycles = cycle - read_start;
    apb_read_cycles = int'(read_cycles * core_period_ps / APB_PERIOD_PS) + 2;
    $display("[%0t] cycle %0d: a counter read takes %0d core cycles", $realtime, cycle, read_cycles);

    // Core reset asserted in each core cycle of a counter read
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      dispatch.send_bad(1);
      dispatch.send_bad(1);
      while (!dispatch.idle()) begin
        @(negedge core_clk);
      end
      repeat (6) @(negedge core_clk);
      previous = 32'(dispatch.bad_sent);
      fork
        begin
          reg_access(1'b0, REG_BAD_RAYS, '0, value, error);
          read_end = apb.ready_time;
        end
        begin
          @(posedge apb_psel);
          repeat (offset) @(posedge core_clk);
          core_reset_pulse();
        end
        restart_after_core_reset();
      join
      if (!error && value != previous) begin
        report($sformatf("BAD_RAYS read across a core reset at cycle %0d gave %0d, expected %0d or pslverr", offset,
                         value, previous));
      end
      if (error) begin
        reads_refused++;
      end else begin
        reads_served++;
      end
      late = read_end - APB_PERIOD_PS / 2 * 1ps - core_reset_time;
      if (error && late > 3 * APB_PERIOD_PS * 1ps) begin
        report($sformatf("a read across a core reset at cycle %0d ended %0.3f ns after core_rst_n fell", offset,
                         late));
      end
      wait_quiet($sformatf("core reset at read cycle %0d", offset));
      expect_register(REG_BAD_RAYS, 32'd0, "BAD_RAYS after a core reset");
      expect_register(REG_DROPPED_FILLS, 32'd1, "DROPPED_FILLS after a core reset");
      expect_register(REG_ERRORS, 32'd1, "ERRORS after a result in cycle 0");
    end

    $display("[%0t] cycle %0d: core reset sweep: %0d reads served, %0d ended with pslverr", $realtime, cycle,
             reads_served, reads_refused);
    if (reads_served == 0 || reads_refused == 0) begin
      report("the core reset sweep did not reach both outcomes of a counter read");
    end

    // APB reset asserted in each APB cycle of a counter read
    dispatch.send_bad(1);
    dispatch.send_bad(1);
    wait_quiet("bad rays before the APB reset sweep");
    for (int offset = 0; offset <= apb_read_cycles; offset++) begin
      fork
        reg_access(1'b0, REG_BAD_RAYS, '0, value, error);
        begin
          @(posedge apb_psel);
          repeat (offset) @(posedge apb_clk);
          apb_reset_pulse();
        end
        begin
          wait_apb_cycle_zero();
          expect_register(REG_BAD_RAYS, 32'(dispatch.bad_sent), "BAD_RAYS in cycle 0 after an APB reset");
        end
      join
      if (!error && value != 32'(dispatch.bad_sent)) begin
        report($sformatf("BAD_RAYS read across an APB reset at cycle %0d gave %0d, expected %0d", offset, value,
                         dispatch.bad_sent));
      end
    end

    // Final scene after the sweeps
    set_traffic(5, 60, 0, 30, 1, 2);
    run_rays(1, case_rays / 2, "scene A after the reset sweeps");
    drain_check("scene A after the reset sweeps");

    test_mode_phase();
    drain_check("reset");
    $display("[%0t] cycle %0d: handshake outputs checked at every edge of %0d core and %0d APB resets", $realtime,
             cycle, core_first_edges, apb_first_edges);
  endtask

  // Use the tile with the reset synchronizers bypassed, then leave test mode through a reset
  task automatic test_mode_phase();
    logic [31:0] value;

    dispatch.poke_in_reset = 1'b0;
    l1.poke_in_reset = 1'b0;
    intersection.poke_in_reset = 1'b0;

    // Enter test mode with both resets released
    @(negedge core_clk);
    test_mode = 1'b1;
    $display("[%0t] cycle %0d: test_mode set", $realtime, cycle);
    expect_register(REG_CONTROL, 32'd1, "CONTROL in test mode");
    expect_register(REG_ROOT, case_root, "ROOT in test mode");
    run_rays(case_rays / 2, 8, "rays in test mode");
    drain_check("test mode");

    // Reset both domains through the bypass
    both_reset_pulse();
    @(negedge core_clk);
    reg_read(REG_STATUS, value);
    if (value != 32'd0) begin
      report($sformatf("STATUS reads %08h after a reset in test mode", value));
    end
    enable_tile(case_root);
    run_rays(case_rays / 2 + 8, 8, "rays after a reset in test mode");
    drain_check("reset in test mode");

    // Leave test mode while both resets are asserted
    @(negedge core_clk);
    #(quiet_offset(core_period_ps) * 1ps);
    core_reset_begin();
    apb_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    test_mode = 1'b0;
    $display("[%0t] cycle %0d: test_mode cleared in reset", $realtime, cycle);
    #(APB_RESET_CYCLES * APB_PERIOD_PS * 1ps);
    apb_rst_n = 1'b1;
    #(CORE_RESET_CYCLES * core_period_ps * 1ps);
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    reg_access_retry(1'b1, REG_ROOT, case_root, value);
    reg_access_retry(1'b1, REG_CONTROL, 32'd1, value);
    run_rays(case_rays / 2 + 16, 8, "rays after leaving test mode");
  endtask

  // Main sequence
  initial begin
    logic [31:0] id;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    apb_phase_ps = $urandom_range(0, APB_PERIOD_PS - 1);
    // Allow about three times the cycles of a passing run
    case (test)
      "workload":      watchdog_cycles = 20000;
      "latency":       watchdog_cycles = 10000;
      "peak":          watchdog_cycles = 200000;
      "backpressure":  watchdog_cycles = 350000;
      "box_edges":     watchdog_cycles = 30000;
      "stack_restart": watchdog_cycles = 40000;
      "cache_collide": watchdog_cycles = 360000;
      "apb":           watchdog_cycles = 180000;
      "leaf_rules":    watchdog_cycles = 20000;
      "leaf_count":    watchdog_cycles = 60000;
      "retire_order":  watchdog_cycles = 40000;
      default:         watchdog_cycles = 400000;
    endcase
    configured = 1'b1;
    $display("[%0t] test %s, seed %0d, core period %0d ps, APB period %0d ps, APB phase %0d ps", $realtime, test,
             seed, core_period_ps, APB_PERIOD_PS, apb_phase_ps);

    // Release both resets at unrelated times
    #(($urandom_range(0, 4000) + 40 * core_period_ps) * 1ps);
    apb_rst_n = 1'b1;
    #($urandom_range(0, 4000) * 1ps);
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    reset_edges_checked = 1'b1;

    reg_read(REG_ID, id);
    slots = int'(id[7:0]);
    dispatch.slots = slots;
    $display("[%0t] cycle %0d: ID %08h, %0d ray slots", $realtime, cycle, id, slots);
    if (slots < 16 || slots > 32) begin
      fail($sformatf("ID register gives %0d ray slots", slots));
    end

    case (test)
      "workload":      test_workload();
      "latency":       test_latency();
      "peak":          test_peak();
      "reset":         test_reset();
      "backpressure":  test_backpressure();
      "box_edges":     test_case_run("box_edges");
      "stack_restart": test_stack_restart();
      "cache_collide": test_cache_collide();
      "apb":           test_apb();
      "leaf_rules":    test_leaf_rules();
      "leaf_count":    test_leaf_count();
      "retire_order":  test_retire_order();
      default:         fail($sformatf("unknown test %s", test));
    endcase

    check_constant_bits();
    if (error_count() > 0) begin
      fail(first_failure());
    end
    $display("[%0t] cycle %0d: test %s done", $realtime, cycle, test);
    $display("BENCH PASS");
    $finish;
  end

endmodule
