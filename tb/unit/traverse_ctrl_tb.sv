// Traversal control unit bench

`timescale 1ns/1ps

module traverse_ctrl_tb;

  localparam int RAYS = 24;
  localparam int SLOT_BITS = 5;
  localparam int LEVELS = 16;
  localparam int ENTRIES = 8;
  localparam int SLOTS_RUN = 24;
  localparam int HISTORY = 64;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic [31:0]          root = 32'h0001_0000;
  logic                 intake_valid = 1'b0;
  logic [SLOT_BITS-1:0] intake_slot = '0;
  logic                 c1_valid = 1'b0;
  logic [SLOT_BITS-1:0] c1_slot = '0;
  logic                 c14_valid = 1'b0;
  logic [SLOT_BITS-1:0] c14_slot = '0;
  logic [31:0]          c14_child_base = '0;
  logic [2:0]           c14_int_count = '0;
  logic [17:0]          c14_int_child = '0;
  logic [2:0]           c14_leaf_count = '0;
  logic [17:0]          c14_leaf_child = '0;
  logic [47:0]          c14_leaf_type = '0;
  logic [2:0]           lq_push_count;
  logic [191:0]         lq_push_node;
  logic [47:0]          lq_push_type;
  logic [SLOT_BITS-1:0] lq_push_slot;
  logic                 wb_valid;
  logic [SLOT_BITS-1:0] wb_slot;
  logic [31:0]          wb_node;
  logic                 fin_valid;
  logic [SLOT_BITS-1:0] fin_slot;
  logic                 ev_visit;
  logic                 ev_restart;
  logic                 ev_trail_error;
  logic [2:0]           ev_stack_drop;

  always #0.5 clk = ~clk;

  traverse_ctrl #(.RAYS(RAYS)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .root          (root),
    .intake_valid  (intake_valid),
    .intake_slot   (intake_slot),
    .c1_valid      (c1_valid),
    .c1_slot       (c1_slot),
    .c14_valid     (c14_valid),
    .c14_slot      (c14_slot),
    .c14_child_base(c14_child_base),
    .c14_int_count (c14_int_count),
    .c14_int_child (c14_int_child),
    .c14_leaf_count(c14_leaf_count),
    .c14_leaf_child(c14_leaf_child),
    .c14_leaf_type (c14_leaf_type),
    .lq_push_count (lq_push_count),
    .lq_push_node  (lq_push_node),
    .lq_push_type  (lq_push_type),
    .lq_push_slot  (lq_push_slot),
    .wb_valid      (wb_valid),
    .wb_slot       (wb_slot),
    .wb_node       (wb_node),
    .fin_valid     (fin_valid),
    .fin_slot      (fin_slot),
    .ev_visit      (ev_visit),
    .ev_restart    (ev_restart),
    .ev_trail_error(ev_trail_error),
    .ev_stack_drop (ev_stack_drop)
  );

  // Reference state of every slot
  typedef enum int {FREE, READY, BUSY, WAITING} slot_state_t;

  slot_state_t  state       [RAYS];
  int           ready_at    [RAYS];
  logic [31:0]  node        [RAYS];
  int           depth       [RAYS];
  int           trail       [RAYS][LEVELS + 1];
  logic [39:0]  stack       [RAYS][ENTRIES];
  int           stack_size  [RAYS];
  bit           dropped     [RAYS];
  int           drop_level  [RAYS];
  int           replay      [RAYS];
  int           visits      [RAYS];
  int           budget      [RAYS];
  int           max_depth   [RAYS];
  int           width_limit [RAYS];
  bit           deep        [RAYS];
  logic [31:0]  seed        [RAYS];

  // Expected outputs by cycle
  bit           exp_push     [HISTORY];
  int           exp_push_n   [HISTORY];
  logic [31:0]  exp_push_node[HISTORY][6];
  logic [7:0]   exp_push_type[HISTORY][6];
  int           exp_push_slot[HISTORY];
  bit           exp_visit    [HISTORY];
  bit           exp_restart  [HISTORY];
  bit           exp_error    [HISTORY];
  int           exp_drops    [HISTORY];
  bit           exp_wb       [HISTORY];
  bit           exp_fin      [HISTORY];
  int           exp_slot     [HISTORY];
  logic [31:0]  exp_node     [HISTORY];

  // Passes by issue cycle
  int           issued_slot  [HISTORY];
  bit           issued_kill  [HISTORY];

  int cycle = 0;
  int errors = 0;
  int rays_done = 0;
  int count_descend = 0;
  int count_pop = 0;
  int count_restart = 0;
  int count_error = 0;
  int count_finish = 0;
  int count_drops = 0;
  int count_five = 0;
  int count_replay_leaves = 0;
  int count_kill = 0;
  int count_deep_pop = 0;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL cycle %0d %s: got %h want %h", cycle, what, got, want);
      end
    end
  endtask

  // Start a new ray in a free slot
  task automatic start_ray(input int slot);
    node[slot] = root;
    depth[slot] = 0;
    for (int level = 0; level <= LEVELS; level++) begin
      trail[slot][level] = 0;
    end
    stack_size[slot] = 0;
    dropped[slot] = 1'b0;
    drop_level[slot] = 0;
    replay[slot] = 0;
    visits[slot] = 0;
    seed[slot] = $urandom;
    deep[slot] = ($urandom_range(0, 2) == 0);
    if (deep[slot]) begin
      max_depth[slot] = $urandom_range(12, 26);
      budget[slot] = $urandom_range(200, 600);
    end else begin
      max_depth[slot] = $urandom_range(2, 4);
      budget[slot] = $urandom_range(100, 400);
    end
    width_limit[slot] = 6;
    state[slot] = READY;
    ready_at[slot] = cycle + 2;
  endtask

  // Build the lanes result of one visit from the node and its depth, so that a replay sees the same children
  task automatic make_lanes(input int slot, output logic [31:0] base, output int int_count,
                            output logic [2:0] int_child[6], output int leaf_count,
                            output logic [2:0] leaf_child[6], output logic [7:0] leaf_type[6]);
    logic [31:0] h;
    logic [2:0]  order[6];
    int          pick;
    logic [2:0]  swap;

    h = mix(node[slot] ^ seed[slot]);
    for (int i = 0; i < 6; i++) begin
      order[i] = 3'(i);
    end
    for (int i = 5; i > 0; i--) begin
      h = mix(h + 32'(i));
      pick = int'(h % 32'(i + 1));
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end

    h = mix(h ^ 32'h55);
    if (visits[slot] >= budget[slot] || depth[slot] >= max_depth[slot]) begin
      int_count = 0;
    end else if (deep[slot]) begin
      int_count = (h[3:0] < 4'd5) ? 2 + int'(h[7:4] % 4'd5) : 1;
    end else begin
      int_count = int'(h[7:0] % 8'd7);
    end
    if (int_count > width_limit[slot]) begin
      int_count = width_limit[slot];
    end
    if (int_count > 6) begin
      int_count = 6;
    end

    h = mix(h ^ 32'h99);
    leaf_count = (int_count == 6) ? 0 : int'(h[7:0] % 8'(7 - int_count));

    h = mix(h ^ 32'h1234);
    base = mix(h ^ node[slot]);
    if (h[2:0] == 3'd0) begin
      base = 32'hFFFF_FFF8 | {29'd0, h[5:3]};
    end else if (h[2:0] == 3'd1) begin
      base[2:0] = 3'b111;
    end

    for (int i = 0; i < 6; i++) begin
      int_child[i] = (i < int_count) ? order[i] : 3'd0;
      leaf_child[i] = (i < leaf_count) ? order[int_count + i] : 3'd0;
      h = mix(h + 32'(i));
      leaf_type[i] = (i < leaf_count) ? 8'(1 + h % 127) : 8'd0;
    end
  endtask

  // Step the reference model for one pass and record what the DUT must show
  task automatic model_pass(input int slot, input int c14, input logic [31:0] base, input int int_count,
                            input logic [2:0] int_child[6], input int leaf_count,
                            input logic [2:0] leaf_child[6], input logic [7:0] leaf_type[6]);
    int          at15;
    int          at16;
    int          at17;
    int          level;
    int          pick;
    int          drops;
    logic [39:0] entry;
    logic [39:0] oldest;
    bit          finish;
    bit          replaying;

    at15 = (c14 + 1) % HISTORY;
    at16 = (c14 + 2) % HISTORY;
    at17 = (c14 + 3) % HISTORY;
    level = depth[slot];
    replaying = level < replay[slot];
    visits[slot]++;

    exp_push[at15] = !replaying && leaf_count > 0;
    exp_push_n[at15] = replaying ? 0 : leaf_count;
    exp_push_slot[at15] = slot;
    for (int i = 0; i < 6; i++) begin
      exp_push_node[at15][i] = base + 32'(leaf_child[i]);
      exp_push_type[at15][i] = leaf_type[i];
    end
    if (replaying && leaf_count > 0) begin
      count_replay_leaves++;
    end

    exp_visit[at16] = 1'b1;
    exp_restart[at16] = 1'b0;
    exp_error[at16] = 1'b0;
    drops = 0;
    finish = 1'b0;

    pick = (level + 1 <= LEVELS) ? trail[slot][level + 1] : 0;
    if (pick < int_count) begin
      for (int position = int_count - 1; position > pick; position--) begin
        if (stack_size[slot] == ENTRIES) begin
          oldest = stack[slot][0];
          for (int i = 1; i < ENTRIES; i++) begin
            stack[slot][i - 1] = stack[slot][i];
          end
          stack_size[slot]--;
          drops++;
          dropped[slot] = 1'b1;
          if (int'(oldest[39:32]) > drop_level[slot]) begin
            drop_level[slot] = int'(oldest[39:32]);
          end
        end
        stack[slot][stack_size[slot]] = {8'(level + 1), base + 32'(int_child[position])};
        stack_size[slot]++;
      end
      if (int_count - 1 - pick == 5) begin
        count_five++;
      end
      node[slot] = base + 32'(int_child[pick]);
      depth[slot] = level + 1;
      count_descend++;
    end else if (stack_size[slot] > 0) begin
      stack_size[slot]--;
      entry = stack[slot][stack_size[slot]];
      node[slot] = entry[31:0];
      depth[slot] = int'(entry[39:32]);
      if (depth[slot] <= LEVELS) begin
        trail[slot][depth[slot]] = (trail[slot][depth[slot]] + 1) & 7;
        for (int deeper = depth[slot] + 1; deeper <= LEVELS; deeper++) begin
          trail[slot][deeper] = 0;
        end
      end else begin
        count_deep_pop++;
      end
      replay[slot] = 0;
      count_pop++;
    end else if (dropped[slot]) begin
      if (drop_level[slot] > LEVELS) begin
        exp_error[at16] = 1'b1;
        finish = 1'b1;
        count_error++;
      end else begin
        trail[slot][drop_level[slot]] = (trail[slot][drop_level[slot]] + 1) & 7;
        for (int deeper = drop_level[slot] + 1; deeper <= LEVELS; deeper++) begin
          trail[slot][deeper] = 0;
        end
        replay[slot] = drop_level[slot];
        node[slot] = root;
        depth[slot] = 0;
        dropped[slot] = 1'b0;
        drop_level[slot] = 0;
        exp_restart[at16] = 1'b1;
        count_restart++;
      end
    end else begin
      finish = 1'b1;
      count_finish++;
    end

    exp_drops[at16] = drops;
    count_drops += drops;
    exp_wb[at17] = !finish;
    exp_fin[at17] = finish;
    exp_slot[at17] = slot;
    exp_node[at17] = node[slot];
  endtask

  task automatic clear_expectations();
    for (int i = 0; i < HISTORY; i++) begin
      exp_push[i] = 1'b0;
      exp_visit[i] = 1'b0;
      exp_restart[i] = 1'b0;
      exp_error[i] = 1'b0;
      exp_drops[i] = 0;
      exp_wb[i] = 1'b0;
      exp_fin[i] = 1'b0;
      issued_slot[i] = -1;
      issued_kill[i] = 1'b0;
    end
  endtask

  // Compare the outputs of the current cycle
  task automatic check_outputs();
    int now;
    now = cycle % HISTORY;
    check("lq_push_count", 64'(lq_push_count), 64'(exp_push_n[now]));
    if (exp_push[now]) begin
      check("lq_push_slot", 64'(lq_push_slot), 64'(exp_push_slot[now]));
      for (int i = 0; i < exp_push_n[now]; i++) begin
        check($sformatf("lq_push_node[%0d]", i), 64'(lq_push_node[32 * i +: 32]), 64'(exp_push_node[now][i]));
        check($sformatf("lq_push_type[%0d]", i), 64'(lq_push_type[8 * i +: 8]), 64'(exp_push_type[now][i]));
      end
    end
    check("ev_visit", 64'(ev_visit), 64'(exp_visit[now]));
    check("ev_restart", 64'(ev_restart), 64'(exp_restart[now]));
    check("ev_trail_error", 64'(ev_trail_error), 64'(exp_error[now]));
    check("ev_stack_drop", 64'(ev_stack_drop), 64'(exp_drops[now]));
    check("wb_valid", 64'(wb_valid), 64'(exp_wb[now]));
    check("fin_valid", 64'(fin_valid), 64'(exp_fin[now]));
    if (exp_wb[now]) begin
      check("wb_slot", 64'(wb_slot), 64'(exp_slot[now]));
      check("wb_node", 64'(wb_node), 64'(exp_node[now]));
    end
    if (exp_fin[now]) begin
      check("fin_slot", 64'(fin_slot), 64'(exp_slot[now]));
    end

    // Release the slot one cycle after its writeback, as the scheduler does
    if (exp_wb[now]) begin
      state[exp_slot[now]] = READY;
      ready_at[exp_slot[now]] = cycle + 1;
    end
    if (exp_fin[now]) begin
      state[exp_slot[now]] = FREE;
      rays_done++;
    end
    exp_push[now] = 1'b0;
    exp_push_n[now] = 0;
    exp_visit[now] = 1'b0;
    exp_restart[now] = 1'b0;
    exp_error[now] = 1'b0;
    exp_drops[now] = 0;
    exp_wb[now] = 1'b0;
    exp_fin[now] = 1'b0;
  endtask

  // Drive the inputs of the current cycle
  task automatic drive_inputs(input int since_reset);
    int          now;
    int          pass_slot;
    int          candidates[$];
    int          slot;
    logic [31:0] base;
    int          int_count;
    int          leaf_count;
    logic [2:0]  int_child[6];
    logic [2:0]  leaf_child[6];
    logic [7:0]  leaf_type[6];

    now = cycle % HISTORY;

    // C1 of the pass issued last cycle
    pass_slot = issued_slot[(cycle - 1 + HISTORY) % HISTORY];
    c1_valid = pass_slot >= 0;
    c1_slot = SLOT_BITS'(pass_slot >= 0 ? pass_slot : 0);

    // C14 of the pass issued fourteen cycles ago, unless it parked
    pass_slot = issued_slot[(cycle - 14 + HISTORY) % HISTORY];
    c14_valid = 1'b0;
    if (pass_slot >= 0 && !issued_kill[(cycle - 14 + HISTORY) % HISTORY]) begin
      make_lanes(pass_slot, base, int_count, int_child, leaf_count, leaf_child, leaf_type);
      c14_valid = 1'b1;
      c14_slot = SLOT_BITS'(pass_slot);
      c14_child_base = base;
      c14_int_count = 3'(int_count);
      c14_leaf_count = 3'(leaf_count);
      for (int i = 0; i < 6; i++) begin
        c14_int_child[3 * i +: 3] = int_child[i];
        c14_leaf_child[3 * i +: 3] = leaf_child[i];
        c14_leaf_type[8 * i +: 8] = leaf_type[i];
      end
      model_pass(pass_slot, cycle, base, int_count, int_child, leaf_count, leaf_child, leaf_type);
    end else begin
      c14_int_count = 3'($urandom);
      c14_int_child = 18'($urandom);
      c14_leaf_count = 3'($urandom);
      c14_child_base = $urandom;
    end

    // Wake parked slots
    for (int s = 0; s < SLOTS_RUN; s++) begin
      if (state[s] == WAITING && ready_at[s] <= cycle) begin
        state[s] = READY;
      end
    end

    // Take a new ray into a free slot now and then
    intake_valid = 1'b0;
    for (int s = 0; s < SLOTS_RUN; s++) begin
      if (state[s] == FREE) begin
        candidates.push_back(s);
      end
    end
    if (candidates.size() > 0 && $urandom_range(0, 3) == 0) begin
      slot = candidates[$urandom_range(0, candidates.size() - 1)];
      intake_valid = 1'b1;
      intake_slot = SLOT_BITS'(slot);
      start_ray(slot);
    end
    candidates.delete();

    // Issue on even cycles
    issued_slot[now] = -1;
    issued_kill[now] = 1'b0;
    if (since_reset % 2 == 0) begin
      for (int s = 0; s < SLOTS_RUN; s++) begin
        if (state[s] == READY && ready_at[s] <= cycle) begin
          candidates.push_back(s);
        end
      end
      if (candidates.size() > 0 && $urandom_range(0, 9) != 0) begin
        slot = candidates[$urandom_range(0, candidates.size() - 1)];
        state[slot] = BUSY;
        issued_slot[now] = slot;
        if ($urandom_range(0, 11) == 0) begin
          issued_kill[now] = 1'b1;
          state[slot] = WAITING;
          ready_at[slot] = cycle + 4 + $urandom_range(0, 40);
          count_kill++;
        end
      end
    end
  endtask

  task automatic reset_all(input int cycles);
    rst = 1'b1;
    c1_valid = 1'b0;
    c14_valid = 1'b0;
    intake_valid = 1'b0;
    clear_expectations();
    for (int s = 0; s < RAYS; s++) begin
      state[s] = FREE;
    end
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      check("wb_valid in reset", 64'(wb_valid), 64'(0));
      check("fin_valid in reset", 64'(fin_valid), 64'(0));
    end
    rst = 1'b0;
  endtask

  initial begin
    int since_reset;
    int run_cycles;

    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 200000;
    end
    $display("traverse_ctrl unit bench, %0d cycles", run_cycles);

    @(negedge clk);
    reset_all(4);
    since_reset = 1;

    while (cycle < run_cycles) begin
      @(negedge clk);
      cycle++;
      check_outputs();

      // Reset once in mid-traffic
      if (cycle == run_cycles / 2) begin
        $display("cycle %0d: reset in mid-traffic, %0d rays done", cycle, rays_done);
        reset_all(3);
        root = 32'hFFFF_FFFF;
        since_reset = 1;
        continue;
      end

      drive_inputs(since_reset);
      since_reset++;
      if (cycle % 50000 == 0) begin
        $display("cycle %0d: %0d rays done, %0d errors", cycle, rays_done, errors);
      end
    end

    $display("passes: descend %0d, pop %0d, restart %0d, trail error %0d, finish %0d, parked %0d",
             count_descend, count_pop, count_restart, count_error, count_finish, count_kill);
    $display("stack: dropped entries %0d, five-entry pushes %0d, pops beyond level 16 %0d, replay passes with leaves %0d",
             count_drops, count_five, count_deep_pop, count_replay_leaves);
    if (count_restart == 0 || count_error == 0 || count_five == 0 || count_drops == 0 ||
        count_replay_leaves == 0 || count_deep_pop == 0) begin
      $display("FAIL a required case was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
