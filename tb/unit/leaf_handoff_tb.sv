// Leaf hand-off unit bench

`timescale 1ns/1ps

module leaf_handoff_tb #(
  parameter int DEPTH = 32
);

  localparam int RAYS = 24;
  localparam int SLOT_BITS = 5;
  localparam int RESERVE = 6;
  localparam int HISTORY = 32;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int LEAVES_RANDOM = 0;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 issue = 1'b0;
  logic                 credit_ok;
  logic                 c4_kill = 1'b0;
  logic                 c4_valid = 1'b0;
  logic                 c5_valid = 1'b0;
  logic [47:0]          c5_types = '0;
  logic                 intake_valid = 1'b0;
  logic [SLOT_BITS-1:0] intake_slot = '0;
  logic [2:0]           lq_push_count = '0;
  logic [191:0]         lq_push_node = '0;
  logic [47:0]          lq_push_type = '0;
  logic [SLOT_BITS-1:0] lq_push_slot = '0;
  logic [SLOT_BITS-1:0] leaf_rd_slot;
  logic [31:0]          leaf_rd_tmax = '0;
  logic                 leaf_out_valid;
  logic                 leaf_out_ready = 1'b0;
  logic [31:0]          leaf_out_node;
  logic [31:0]          leaf_out_tmax;
  logic [7:0]           leaf_out_type;
  logic [7:0]           leaf_out_slot;
  logic                 leaf_res_valid = 1'b0;
  logic                 leaf_res_hit = 1'b0;
  logic [31:0]          leaf_res_tmax = '0;
  logic [7:0]           leaf_res_slot = '0;
  logic [RAYS-1:0]      lr_hits;
  logic [31:0]          lr_tmax;
  logic [RAYS-1:0]      leaves_zero;
  logic                 ev_leaf_out;
  logic                 ev_leaf_error;

  always #0.5 clk = ~clk;

  leaf_handoff #(.RAYS(RAYS), .DEPTH(DEPTH)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .issue         (issue),
    .credit_ok     (credit_ok),
    .c4_kill       (c4_kill),
    .c4_valid      (c4_valid),
    .c5_valid      (c5_valid),
    .c5_types      (c5_types),
    .intake_valid  (intake_valid),
    .intake_slot   (intake_slot),
    .lq_push_count (lq_push_count),
    .lq_push_node  (lq_push_node),
    .lq_push_type  (lq_push_type),
    .lq_push_slot  (lq_push_slot),
    .leaf_rd_slot  (leaf_rd_slot),
    .leaf_rd_tmax  (leaf_rd_tmax),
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
    .lr_hits       (lr_hits),
    .lr_tmax       (lr_tmax),
    .leaves_zero   (leaves_zero),
    .ev_leaf_out   (ev_leaf_out),
    .ev_leaf_error (ev_leaf_error)
  );

  // Reference state
  logic [47:0] expected_queue[$];
  logic [31:0] tmax_table[RAYS];
  logic [31:0] last_tmax_table[RAYS];
  int          outstanding[RAYS];
  int          sent[RAYS];
  bit          issued[HISTORY];
  bit          killed[HISTORY];
  int          leaf_types[HISTORY];
  int          pushes[HISTORY];
  int          reserved_passes = 0;
  int          counted_slot = 0;
  int          counted_pushes = 0;
  int          queued = 0;
  int          available = DEPTH;
  int          cycle = 0;
  int          errors = 0;

  // Values seen in the previous cycle
  bit          last_handshake = 1'b0;
  bit          last_valid = 1'b0;
  logic [47:0] last_record = '0;
  logic [31:0] last_tmax = '0;
  bit          last_result = 1'b0;
  bit          last_result_known = 1'b0;
  logic [7:0]  last_result_slot = '0;
  logic        last_result_hit = 1'b0;
  logic [31:0] last_result_tmax = '0;
  bit          error_due = 1'b0;
  bit          dequeue_due = 1'b0;

  // Statistics
  int          records_in = 0;
  int          records_out = 0;
  int          results_taken = 0;
  int          results_ignored = 0;
  int          passes = 0;
  int          credit_stalls = 0;
  int          kills = 0;
  int          replays = 0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL cycle %0d %s: got %h want %h", cycle, what, got, want);
      end
    end
  endtask

  task automatic reset_model();
    expected_queue.delete();
    for (int s = 0; s < RAYS; s++) begin
      outstanding[s] = 0;
      sent[s] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      issued[i] = 1'b0;
      killed[i] = 1'b0;
      leaf_types[i] = 0;
      pushes[i] = 0;
    end
    reserved_passes = 0;
    counted_pushes = 0;
    queued = 0;
    available = DEPTH;
    last_handshake = 1'b0;
    last_valid = 1'b0;
    last_result = 1'b0;
    error_due = 1'b0;
    dequeue_due = 1'b0;
  endtask

  // Compare the outputs of the current cycle
  task automatic check_outputs();
    logic [47:0]     record;
    logic [RAYS-1:0] hits;

    // Expect a new record to carry its slot's tmax as the read port gave it in the load cycle
    if (leaf_out_valid && (!last_valid || last_handshake)) begin
      if (expected_queue.size() == 0) begin
        check("leaf_out_valid with nothing queued", 64'(1), 64'(0));
      end else begin
        record = expected_queue.pop_front();
        check("leaf_out_node", 64'(leaf_out_node), 64'(record[31:0]));
        check("leaf_out_type", 64'(leaf_out_type), 64'(record[39:32]));
        check("leaf_out_slot", 64'(leaf_out_slot), 64'(record[47:40]));
        check("leaf_out_tmax", 64'(leaf_out_tmax), 64'(last_tmax_table[int'(record[40 +: SLOT_BITS])]));
        last_record = {leaf_out_slot, leaf_out_type, leaf_out_node};
        last_tmax = leaf_out_tmax;
      end
    end else if (leaf_out_valid) begin
      check("leaf_out held", 64'({leaf_out_slot, leaf_out_type, leaf_out_node}), 64'(last_record));
      check("leaf_out_tmax held", 64'(leaf_out_tmax), 64'(last_tmax));
    end
    if (last_valid && !last_handshake) begin
      check("leaf_out_valid held", 64'(leaf_out_valid), 64'(1));
    end

    check("ev_leaf_out", 64'(ev_leaf_out), 64'(last_handshake));

    // Result port: the hit mask one cycle after the pins, the error event one cycle after that
    hits = '0;
    if (last_result && last_result_hit && outstanding_of(last_result_slot) != 0) begin
      hits[last_result_slot[SLOT_BITS-1:0]] = 1'b1;
    end
    check("lr_hits", 64'(lr_hits), 64'(hits));
    if (last_result) begin
      check("lr_tmax", 64'(lr_tmax), 64'(last_result_tmax));
    end
    check("ev_leaf_error", 64'(ev_leaf_error), 64'(error_due));

    for (int s = 0; s < RAYS; s++) begin
      check($sformatf("leaves_zero[%0d]", s), 64'(leaves_zero[s]), 64'(outstanding[s] == 0));
    end

    check("credit count", 64'(dut.available), 64'(available));
    check("credit_ok", 64'(credit_ok), 64'(available >= RESERVE));
    if (queued > DEPTH) begin
      check("queue overflow", 64'(queued), 64'(DEPTH));
    end
  endtask

  function automatic int outstanding_of(input logic [7:0] slot);
    return (slot < 8'(RAYS)) ? outstanding[int'(slot)] : 0;
  endfunction

  function automatic int past(input int back);
    return (cycle - back + HISTORY) % HISTORY;
  endfunction

  // Pick the node's type bytes, with exactly count of them leaf-type
  function automatic logic [47:0] node_types(input int count);
    logic [47:0] types;
    int          placed;
    int          child;

    for (int i = 0; i < RESERVE; i++) begin
      types[8 * i +: 8] = ($urandom_range(0, 1) == 0) ? 8'h00 : 8'($urandom_range(128, 255));
    end
    placed = 0;
    while (placed < count) begin
      child = $urandom_range(0, RESERVE - 1);
      if (types[8 * child +: 8] == 8'h00 || types[8 * child + 7]) begin
        types[8 * child +: 8] = 8'($urandom_range(1, 127));
        placed++;
      end
    end
    return types;
  endfunction

  // Drive the inputs of the current cycle and advance the model to the next one
  task automatic step(input int since_reset, input int ready_mode, input int min_leaves, input int max_leaves,
                      input bit all_pushed, input int kill_percent, input bit issue_always);
    int          slot;
    int          count;
    int          pass_slot;
    int          now;
    bit          handshake;
    bit          result_known;
    bit          push_pass;
    int          returned;
    int          waiting[$];
    int          backlog;

    // Issue on even cycles while credits allow, and decide the pass's fate now
    now = past(0);
    issue = 1'b0;
    if (since_reset % 2 == 0 && (issue_always || $urandom_range(0, 9) != 0)) begin
      if (credit_ok) begin
        issue = 1'b1;
        passes++;
      end else begin
        credit_stalls++;
      end
    end
    issued[now] = issue;
    killed[now] = $urandom_range(0, 99) < kill_percent;
    leaf_types[now] = $urandom_range(min_leaves, max_leaves);
    if (all_pushed) begin
      pushes[now] = leaf_types[now];
    end else if ($urandom_range(0, 7) == 0) begin
      pushes[now] = 0;
      replays += int'(issue);
    end else begin
      pushes[now] = $urandom_range(0, leaf_types[now]);
    end

    // Kill a missed pass in C4 and count the node's leaf children in C5
    c4_kill = issued[past(4)] && killed[past(4)];
    c4_valid = issued[past(4)] && !killed[past(4)];
    kills += int'(c4_kill);
    c5_valid = issued[past(5)] && !killed[past(5)];
    c5_types = c5_valid ? node_types(leaf_types[past(5)]) : {$urandom, 16'($urandom)};

    // Push the leaves of the live pass issued fifteen cycles ago
    push_pass = issued[past(15)] && !killed[past(15)];
    lq_push_count = '0;
    if (push_pass) begin
      count = pushes[past(15)];
      pass_slot = $urandom_range(0, RAYS - 1);
      lq_push_count = 3'(count);
      lq_push_slot = SLOT_BITS'(pass_slot);
      for (int i = 0; i < RESERVE; i++) begin
        lq_push_node[32 * i +: 32] = $urandom;
        lq_push_type[8 * i +: 8] = 8'($urandom);
      end
      for (int i = 0; i < count; i++) begin
        expected_queue.push_back({8'(pass_slot), lq_push_type[8 * i +: 8], lq_push_node[32 * i +: 32]});
      end
      records_in += count;
    end else begin
      lq_push_node = {6{$urandom}};
      lq_push_slot = SLOT_BITS'($urandom_range(0, RAYS - 1));
    end

    // Answer a sent leaf most cycles, and now and then send a result for a slot with nothing outstanding
    leaf_res_valid = 1'b0;
    waiting.delete();
    for (int s = 0; s < RAYS; s++) begin
      if (sent[s] > 0) begin
        waiting.push_back(s);
      end
    end
    backlog = 0;
    for (int s = 0; s < RAYS; s++) begin
      backlog += sent[s];
    end
    if (waiting.size() > 0 && (backlog > 64 || $urandom_range(0, 9) != 0)) begin
      slot = waiting[$urandom_range(0, waiting.size() - 1)];
      sent[slot]--;
      leaf_res_valid = 1'b1;
      leaf_res_slot = 8'(slot);
    end else if ($urandom_range(0, 19) == 0) begin
      leaf_res_valid = 1'b1;
      leaf_res_slot = ($urandom_range(0, 3) == 0) ? 8'($urandom_range(RAYS, 255)) : 8'($urandom_range(0, RAYS - 1));
    end
    leaf_res_hit = 1'($urandom);
    leaf_res_tmax = $urandom;

    // Take a new ray now and then
    intake_valid = $urandom_range(0, 199) == 0;
    intake_slot = SLOT_BITS'($urandom_range(0, RAYS - 1));

    // Move tmax values, often on the slot being read
    if ($urandom_range(0, 1) == 0) begin
      tmax_table[$urandom_range(0, RAYS - 1)] = $urandom;
    end
    if ($urandom_range(0, 3) == 0 && !$isunknown(leaf_rd_slot)) begin
      tmax_table[leaf_rd_slot] = $urandom;
    end

    // Drive the port's ready
    case (ready_mode)
      READY_HIGH: leaf_out_ready = 1'b1;
      READY_LOW: leaf_out_ready = 1'b0;
      default: leaf_out_ready = $urandom_range(0, 2) != 0;
    endcase
    leaf_rd_tmax = tmax_table[leaf_rd_slot];

    // Let the inputs settle before reading the queue's dequeue
    #0.1;

    // Model what the DUT does at the end of this cycle
    handshake = leaf_out_valid && leaf_out_ready;
    if (handshake) begin
      sent[leaf_out_slot[SLOT_BITS-1:0]]++;
      records_out++;
    end
    result_known = last_result && outstanding_of(last_result_slot) != 0;
    if (result_known) begin
      outstanding[int'(last_result_slot)]--;
      results_taken++;
    end else if (last_result) begin
      results_ignored++;
    end
    error_due = last_result && !result_known;
    outstanding[int'(counted_slot)] += counted_pushes;
    if (intake_valid) begin
      outstanding[int'(intake_slot)] = 0;
    end
    counted_slot = int'(lq_push_slot);
    counted_pushes = int'(lq_push_count);

    // Credits: six taken in C1, all six back after a kill in C4, all but the leaf-type children back in C5,
    // and the unpushed leaf-type children back in C15, where the pushed ones become queue entries.
    // A dequeue is counted a cycle late.
    returned = 0;
    if (c4_kill) begin
      returned += RESERVE;
    end
    if (c5_valid) begin
      returned += RESERVE - leaf_types[past(5)];
    end
    if (push_pass) begin
      returned += leaf_types[past(15)] - int'(lq_push_count);
    end
    available = available + returned + int'(dequeue_due) - (issued[past(1)] ? RESERVE : 0);
    dequeue_due = dut.load_stage;
    queued = queued + int'(lq_push_count) - int'(dut.load_stage);

    last_handshake = handshake;
    last_valid = leaf_out_valid;
    for (int s = 0; s < RAYS; s++) begin
      last_tmax_table[s] = tmax_table[s];
    end
    last_result = leaf_res_valid;
    last_result_slot = leaf_res_slot;
    last_result_hit = leaf_res_hit;
    last_result_tmax = leaf_res_tmax;
  endtask

  // Run with ready high, or in stretches of ready low, random and high, and return the passes per 1000 cycles
  task automatic run_phase(input string name, input int cycles, input bit mixed, input int min_leaves,
                           input int max_leaves, input bit all_pushed, input int kill_percent,
                           input bit issue_always, output int rate);
    int since_reset;
    int stretch;
    int ready_mode;
    int first_passes;
    int first_out;

    $display("phase: %s", name);
    since_reset = 0;
    stretch = 0;
    ready_mode = READY_HIGH;
    first_passes = passes;
    first_out = records_out;
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      if (mixed) begin
        if (stretch == 0) begin
          stretch = $urandom_range(20, 400);
          ready_mode = $urandom_range(READY_HIGH, READY_RANDOM);
        end
        stretch--;
      end
      step(since_reset, ready_mode, min_leaves, max_leaves, all_pushed, kill_percent, issue_always);
      since_reset++;
    end
    rate = (passes - first_passes) * 1000 / cycles;
    $display("  %0d cycles, %0d passes, %0d records out, %0d passes per 1000 cycles, %0d errors so far",
             cycles, passes - first_passes, records_out - first_out, rate, errors);
  endtask

  task automatic check_rate(input string what, input int rate, input int low, input int high);
    if (rate < low || rate > high) begin
      errors++;
      $display("FAIL %s: %0d passes per 1000 cycles, want %0d to %0d", what, rate, low, high);
    end else begin
      $display("rate %s: %0d passes per 1000 cycles", what, rate);
    end
  endtask

  task automatic reset_dut(input int cycles);
    rst = 1'b1;
    issue = 1'b0;
    c4_kill = 1'b0;
    c4_valid = 1'b0;
    c5_valid = 1'b0;
    lq_push_count = '0;
    leaf_res_valid = 1'b0;
    intake_valid = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
    end
    reset_model();
    rst = 1'b0;
    @(negedge clk);
    cycle++;
    check("leaf_out_valid after reset", 64'(leaf_out_valid), 64'(0));
    check("credit_ok after reset", 64'(credit_ok), 64'(1));
    check("leaves_zero after reset", 64'(leaves_zero), 64'({RAYS{1'b1}}));
    check("lr_hits after reset", 64'(lr_hits), 64'(0));
  endtask

  initial begin
    int run_cycles;
    int rate;

    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 100000;
    end
    $display("leaf_handoff unit bench, %0d cycles per phase", run_cycles);
    for (int s = 0; s < RAYS; s++) begin
      tmax_table[s] = $urandom;
    end

    reset_dut(4);
    run_phase("two leaves per pass, all pushed, ready high, issue at every chance", 20000, 1'b0, 2, 2, 1'b1, 0, 1'b1, rate);
    check_rate("two leaves per pass", rate, 500, 500);
    run_phase("up to two leaves, misses, ready high, issue at every chance", 20000, 1'b0, 0, 2, 1'b0, 20, 1'b1, rate);
    check_rate("up to two leaves with misses", rate, 500, 500);
    run_phase("six leaves per pass, all pushed, ready high, issue at every chance", 20000, 1'b0, 6, 6, 1'b1, 0, 1'b1, rate);
    check_rate("six leaves per pass", rate, 160, 167);
    run_phase("random leaves, misses, ready high", run_cycles, 1'b0, 0, 6, 1'b0, 15, 1'b0, rate);
    run_phase("random leaves, misses, ready in stretches", run_cycles, 1'b1, 0, 6, 1'b0, 15, 1'b0, rate);

    $display("reset in mid-traffic at cycle %0d", cycle);
    reset_dut(3);
    run_phase("six leaves per pass, ready in stretches", run_cycles / 4, 1'b1, 6, 6, 1'b1, 0, 1'b0, rate);
    run_phase("random leaves, misses, ready high", run_cycles / 4, 1'b0, 0, 6, 1'b0, 15, 1'b0, rate);

    $display("records in %0d, out %0d; results taken %0d, ignored %0d; credit stalls %0d; kills %0d; replays %0d",
             records_in, records_out, results_taken, results_ignored, credit_stalls, kills, replays);
    if (results_ignored == 0 || credit_stalls == 0 || kills == 0 || replays == 0) begin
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
