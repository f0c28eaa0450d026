// Node cache unit bench

`timescale 1ns/1ps

module node_cache_tb;

  localparam int RAYS = 24;
  localparam int SLOT_BITS = 5;
  localparam int PARK_LIMIT = 4000;
  localparam int RANDOM_CYCLES = 40000;
  localparam int DRAIN_LIMIT = 20000;

  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 odd;
  logic                 lk_valid = 1'b0;
  logic [SLOT_BITS-1:0] lk_slot = '0;
  logic [31:0]          lk_node = '0;
  logic                 c3_hit;
  logic                 c3_park;
  logic [511:0]         node_data;
  logic [RAYS-1:0]      wake;
  logic                 flush = 1'b0;
  logic                 node_req_valid;
  logic                 node_req_ready = 1'b1;
  logic [31:0]          node_req_index;
  logic [7:0]           node_req_tag;
  logic                 node_fill_valid = 1'b0;
  logic                 node_fill_ready;
  logic [255:0]         node_fill_data = '0;
  logic [7:0]           node_fill_tag = '0;
  logic                 ev_miss;
  logic                 ev_dropped_fill;
  logic                 idle;

  always #5 clk = ~clk;

  // Phase flop as in the tile
  always_ff @(posedge clk) begin
    odd <= rst ? 1'b0 : !odd;
  end

  node_cache #(.RAYS(RAYS)) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .odd            (odd),
    .lk_valid       (lk_valid),
    .lk_slot        (lk_slot),
    .lk_node        (lk_node),
    .c3_hit         (c3_hit),
    .c3_park        (c3_park),
    .node_data      (node_data),
    .wake           (wake),
    .flush          (flush),
    .node_req_valid (node_req_valid),
    .node_req_ready (node_req_ready),
    .node_req_index (node_req_index),
    .node_req_tag   (node_req_tag),
    .node_fill_valid(node_fill_valid),
    .node_fill_ready(node_fill_ready),
    .node_fill_data (node_fill_data),
    .node_fill_tag  (node_fill_tag),
    .ev_miss        (ev_miss),
    .ev_dropped_fill(ev_dropped_fill),
    .idle           (idle)
  );

  // Node contents, a different pattern for every index
  function automatic logic [511:0] content(input logic [31:0] node);
    logic [511:0] words;
    for (int w = 0; w < 16; w++) begin
      words[32*w +: 32] = (node * 32'h9E37_79B1) ^ (32'(w) * 32'h7F4A_7C15) ^ {node[15:0], node[31:16]};
    end
    return words;
  endfunction

  function automatic logic [31:0] node_at(input int set, input int tag);
    return {25'(tag), 7'(set)};
  endfunction

  // Reference state of every slot
  typedef enum int {IDLE, READY, FLIGHT, PARKED} slot_state_t;

  slot_state_t state         [RAYS];
  logic [31:0] slot_node     [RAYS];
  int          park_cycle    [RAYS];
  int          ready_at      [RAYS];
  bit          must_hit      [RAYS];
  bit          new_node      [RAYS];
  int          last_c3_cycle [RAYS];
  bit          last_hit      [RAYS];
  int          last_wake     [RAYS];

  // Requests seen by the L1
  bit          outstanding   [RAYS];
  logic [31:0] request_node  [RAYS];
  int          beats_taken   [RAYS];
  int          request_cycle [RAYS];

  // Beat in the holding register
  bit          held;
  int          held_tag;
  int          held_half;
  bit          held_stray;

  // Lookups in flight, by cycle
  bit          pass_valid [8];
  int          pass_slot  [8];
  logic [31:0] pass_node  [8];
  bit          pass_hit   [8];

  // L1 model state
  bit          l1_auto = 1'b0;
  int          stray_percent = 0;
  int          latency_limit = 40;
  bit          offering = 1'b0;
  logic [7:0]  offer_tag;
  int          offered_beats [RAYS];

  int cycle = 0;
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int requests = 0;
  int completions = 0;
  int misses_seen = 0;
  int drops_seen = 0;
  int drops_expected = 0;
  int hits = 0;
  int parks = 0;
  int entry_wakes = 0;
  int set_wakes = 0;
  int bypass_hits = 0;
  int close_and_allocate = 0;
  int reset_cycles = 0;
  bit beat_taken = 1'b0;
  bit closed_last = 1'b0;
  logic [6:0] closed_last_set;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("node_cache_tb: ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Clear the reference state at reset
  task automatic clear_reference();
    for (int s = 0; s < RAYS; s++) begin
      state[s] = IDLE;
      must_hit[s] = 1'b0;
      new_node[s] = 1'b1;
      ready_at[s] = 0;
      last_c3_cycle[s] = -1;
      last_wake[s] = -1;
      outstanding[s] = 1'b0;
      beats_taken[s] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      pass_valid[i] = 1'b0;
    end
    held = 1'b0;
    beat_taken = 1'b0;
    closed_last = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check the ports in the middle of every cycle
  always @(negedge clk) begin
    if (rst) begin
      reset_cycles++;
      if (reset_cycles > 1 && (node_fill_ready || node_req_valid || c3_hit || c3_park || |wake)) begin
        fail("port active in reset");
      end
      clear_reference();
    end else begin
      reset_cycles = 0;
      monitor();
    end
  end

  task automatic monitor();
    int          t;
    int          p;
    int          s;
    int          request_tag;
    int          fill_tag;
    bit          closing;
    logic [31:0] closing_node;

    t = cycle;
    request_tag = int'(node_req_tag);
    fill_tag = int'(node_fill_tag);
    closing = 1'b0;
    closing_node = '0;

    // Take requests
    if (node_req_valid && node_req_ready) begin
      if (request_tag >= RAYS) begin
        fail($sformatf("request tag %0d out of range", node_req_tag));
      end else begin
        if (outstanding[request_tag]) begin
          fail($sformatf("request tag %0d reused", node_req_tag));
        end
        for (int e = 0; e < RAYS; e++) begin
          if (outstanding[e] && request_node[e] == node_req_index) begin
            fail($sformatf("second request for node %h", node_req_index));
          end
        end
        outstanding[request_tag] = 1'b1;
        request_node[request_tag] = node_req_index;
        beats_taken[request_tag] = 0;
        offered_beats[request_tag] = 0;
        request_cycle[request_tag] = t;
        requests++;
      end
    end

    // Follow the held beat into its odd write cycle
    if (odd && held) begin
      if (!held_stray && held_half == 1) begin
        closing = 1'b1;
        closing_node = request_node[held_tag];
        outstanding[held_tag] = 1'b0;
        completions++;
      end else if (held_stray) begin
        drops_expected++;
      end
      held = 1'b0;
    end
    beat_taken = node_fill_valid && node_fill_ready;
    if (node_fill_valid && node_fill_ready) begin
      held = 1'b1;
      held_tag = fill_tag;
      held_stray = !(fill_tag < RAYS && outstanding[fill_tag] && beats_taken[fill_tag] < 2);
      if (!held_stray) begin
        held_half = beats_taken[fill_tag];
        beats_taken[fill_tag]++;
      end
    end

    // Check the C3 outcome
    p = (t + 7) % 8;
    if (pass_valid[p]) begin
      s = pass_slot[p];
      if (c3_hit == c3_park) begin
        fail($sformatf("slot %0d: hit and park are %b %b", s, c3_hit, c3_park));
      end
      last_c3_cycle[s] = t;
      last_hit[s] = c3_hit;
      pass_hit[p] = c3_hit;
      if (c3_hit) begin
        hits++;
        if (closing && closing_node == pass_node[p]) begin
          bypass_hits++;
        end
        must_hit[s] = 1'b0;
        new_node[s] = 1'b1;
        state[s] = READY;
        ready_at[s] = t + 1 + $urandom_range(16);
      end else begin
        if (must_hit[s]) begin
          fail($sformatf("slot %0d: woken waiter missed node %h", s, pass_node[p]));
        end
        parks++;
        state[s] = PARKED;
        park_cycle[s] = t;
      end
    end else if (c3_hit || c3_park) begin
      fail("C3 result without a lookup");
    end

    // Check wake-ups
    for (int q = 0; q < RAYS; q++) begin
      if (wake[q]) begin
        if (state[q] != PARKED || park_cycle[q] >= t) begin
          fail($sformatf("slot %0d woken while not parked", q));
        end
        if (odd) begin
          entry_wakes++;
          if (!closing || slot_node[q] != closing_node) begin
            fail($sformatf("slot %0d woken without its fill", q));
          end
          must_hit[q] = 1'b1;
        end else begin
          set_wakes++;
        end
        state[q] = READY;
        new_node[q] = 1'b0;
        ready_at[q] = t + 1 + $urandom_range(4);
        last_wake[q] = t;
      end else if (closing && state[q] == PARKED && park_cycle[q] < t && slot_node[q] == closing_node) begin
        fail($sformatf("slot %0d not woken by the fill of node %h", q, closing_node));
      end
    end

    // Check node data in C5
    p = (t + 5) % 8;
    if (pass_valid[p] && pass_hit[p]) begin
      if (node_data != content(pass_node[p])) begin
        fail($sformatf("slot %0d: wrong data for node %h", pass_slot[p], pass_node[p]));
      end
    end

    // Record the C2 lookup
    p = t % 8;
    pass_valid[p] = lk_valid;
    if (lk_valid) begin
      s = int'(lk_slot);
      if (odd) begin
        fail("lookup on an odd cycle");
      end
      if (state[s] == FLIGHT || state[s] == PARKED) begin
        fail($sformatf("slot %0d looked up while busy", s));
      end
      if (must_hit[s] && slot_node[s] != lk_node) begin
        fail($sformatf("slot %0d changed node while holding a pin", s));
      end
      pass_slot[p] = s;
      pass_node[p] = lk_node;
      pass_hit[p] = 1'b0;
      state[s] = FLIGHT;
      slot_node[s] = lk_node;
    end

    // Count events and coverage
    if (ev_miss) begin
      misses_seen++;
      if (closed_last && pass_valid[(t + 6) % 8] && pass_node[(t + 6) % 8][6:0] == closed_last_set) begin
        close_and_allocate++;
      end
    end
    if (ev_dropped_fill) begin
      drops_seen++;
    end
    closed_last = closing;
    closed_last_set = closing_node[6:0];

    // Give up on a ray parked too long
    for (int q = 0; q < RAYS; q++) begin
      if (state[q] == PARKED && t - park_cycle[q] == PARK_LIMIT) begin
        fail($sformatf("slot %0d parked for %0d cycles on node %h", q, PARK_LIMIT, slot_node[q]));
      end
    end
  endtask

  // L1 model for the random run
  always @(posedge clk) begin
    #1;
    if (rst) begin
      offering = 1'b0;
      for (int e = 0; e < RAYS; e++) begin
        offered_beats[e] = 0;
      end
      if (l1_auto) begin
        node_fill_valid = 1'b0;
      end
    end else if (l1_auto) begin
      node_req_ready = $urandom_range(99) < 70;

      // Drop an offer the cache took last cycle
      if (beat_taken) begin
        offering = 1'b0;
      end

      if (!offering) begin
        int candidates [$];
        candidates.delete();
        for (int e = 0; e < RAYS; e++) begin
          if (outstanding[e] && offered_beats[e] < 2 && cycle >= request_cycle[e] + 2) begin
            candidates.push_back(e);
          end
        end
        if ($urandom_range(99) < stray_percent) begin
          offering = 1'b1;
          offer_tag = 8'($urandom_range(255, RAYS));
          node_fill_tag = offer_tag;
          node_fill_data = {8{32'hDEAD_BEEF}};
        end else if (candidates.size() > 0 && $urandom_range(99) < 60) begin
          int e;
          e = candidates[$urandom_range(candidates.size() - 1)];
          if (cycle >= request_cycle[e] + $urandom_range(latency_limit)) begin
            logic [511:0] line;
            line = content(request_node[e]);
            offering = 1'b1;
            offer_tag = 8'(e);
            node_fill_tag = offer_tag;
            node_fill_data = line[256*offered_beats[e] +: 256];
            offered_beats[e]++;
          end
        end
      end
      node_fill_valid = offering;
    end
  end

  // Directed steps
  task automatic step();
    @(posedge clk);
    #2;
    lk_valid = 1'b0;
    flush = 1'b0;
    if (!l1_auto) begin
      node_fill_valid = 1'b0;
    end
  endtask

  task automatic to_even();
    while (odd) begin
      step();
    end
  endtask

  task automatic settle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step();
    end
  endtask

  task automatic lookup(input int s, input logic [31:0] node);
    to_even();
    lk_valid = 1'b1;
    lk_slot = SLOT_BITS'(s);
    lk_node = node;
  endtask

  task automatic expect_result(input int s, input int c3, input bit hit, input string name);
    if (last_c3_cycle[s] != c3 || last_hit[s] != hit) begin
      fail($sformatf("%s: slot %0d expected %s in cycle %0d, saw hit=%b in cycle %0d",
                     name, s, hit ? "hit" : "park", c3, last_hit[s], last_c3_cycle[s]));
    end
  endtask

  task automatic run_lookup(input int s, input logic [31:0] node, input bit hit, input string name);
    int c3;
    lookup(s, node);
    c3 = cycle + 1;
    step();
    step();
    expect_result(s, c3, hit, name);
  endtask

  task automatic wait_request(input logic [31:0] node, output int tag);
    tag = -1;
    for (int i = 0; i < 50 && tag < 0; i++) begin
      for (int e = 0; e < RAYS; e++) begin
        if (outstanding[e] && request_node[e] == node && beats_taken[e] == 0) begin
          tag = e;
        end
      end
      if (tag < 0) begin
        step();
      end
    end
    if (tag < 0) begin
      fail($sformatf("no request for node %h", node));
      tag = 0;
    end
  endtask

  task automatic send_beat(input int tag, input int half, input logic [31:0] node);
    int           waited;
    logic [511:0] line;
    line = content(node);
    waited = 0;
    while (!node_fill_ready && waited < 10) begin
      step();
      waited++;
    end
    node_fill_valid = 1'b1;
    node_fill_tag = 8'(tag);
    node_fill_data = line[256*half +: 256];
  endtask

  task automatic serve(input logic [31:0] node);
    int tag;
    wait_request(node, tag);
    send_beat(tag, 0, node);
    step();
    send_beat(tag, 1, node);
    step();
    settle(2);
  endtask

  task automatic wait_wake(input int s, input string name);
    int waited;
    waited = 0;
    while (state[s] == PARKED && waited < 200) begin
      step();
      waited++;
    end
    if (state[s] == PARKED) begin
      fail($sformatf("%s: slot %0d never woken", name, s));
    end
  endtask

  task automatic expect_idle(input string name);
    settle(4);
    if (!idle) begin
      fail($sformatf("%s: cache not idle", name));
    end
    if (misses_seen != requests) begin
      fail($sformatf("%s: %0d misses counted for %0d requests", name, misses_seen, requests));
    end
    if (drops_seen != drops_expected) begin
      fail($sformatf("%s: %0d dropped fills counted, %0d expected", name, drops_seen, drops_expected));
    end
  endtask

  task automatic reset_cache(input int cycles);
    rst = 1'b1;
    settle(cycles);
    rst = 1'b0;
    requests = 0;
    misses_seen = 0;
    drops_seen = 0;
    drops_expected = 0;
  endtask

  task automatic report(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("node_cache_tb: %s passed", name);
    end else begin
      failed++;
      $display("node_cache_tb: %s FAILED", name);
    end
  endtask

  // First lookup after reset misses, also for a node cached before the reset
  task automatic case_reset();
    int start_errors;
    logic [31:0] node;
    start_errors = errors;
    node = node_at(3, 11);
    reset_cache(32);
    if (odd) begin
      fail("first cycle after reset is odd");
    end
    run_lookup(0, node, 1'b0, "reset");
    serve(node);
    wait_wake(0, "reset");
    run_lookup(0, node, 1'b1, "reset");
    run_lookup(1, node, 1'b1, "reset");
    expect_idle("reset");
    reset_cache(32);
    run_lookup(2, node, 1'b0, "reset");
    serve(node);
    wait_wake(2, "reset");
    run_lookup(2, node, 1'b1, "reset");
    expect_idle("reset");
    report("first lookup after reset misses (L5)", start_errors);
  endtask

  // A fill closes in the C3 cycle of another ray for the same node
  task automatic case_closing_fill();
    int start_errors;
    int tag;
    int x;
    logic [31:0] node;
    start_errors = errors;
    node = node_at(9, 2);
    run_lookup(1, node, 1'b0, "closing fill");
    wait_request(node, tag);
    send_beat(tag, 0, node);
    step();
    step();
    to_even();
    x = cycle;
    lookup(2, node);
    send_beat(tag, 1, node);
    if (cycle != x) begin
      fail("closing fill: beat 1 not taken in the lookup cycle");
    end
    step();
    step();
    expect_result(2, x + 1, 1'b1, "closing fill");
    if (last_wake[1] != x + 1) begin
      fail($sformatf("closing fill: waiter woken in cycle %0d, expected %0d", last_wake[1], x + 1));
    end
    settle(2);
    run_lookup(1, node, 1'b1, "closing fill");
    expect_idle("closing fill");
    report("fill closing in another ray's C3 (O3)", start_errors);
  endtask

  // A miss in the cycle a fill closes in the same set keeps both tags
  task automatic case_miss_and_fill();
    int start_errors;
    int tag;
    int x;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    start_errors = errors;
    first = node_at(17, 1);
    second = node_at(17, 2);
    third = node_at(17, 3);
    run_lookup(3, first, 1'b0, "miss and fill");
    wait_request(first, tag);
    send_beat(tag, 0, first);
    step();
    step();
    to_even();
    x = cycle;
    lookup(4, second);
    send_beat(tag, 1, first);
    step();
    step();
    expect_result(4, x + 1, 1'b0, "miss and fill");
    if (last_wake[3] != x + 1) begin
      fail("miss and fill: first waiter not woken with the closing beat");
    end
    run_lookup(3, first, 1'b1, "miss and fill");
    run_lookup(5, first, 1'b1, "miss and fill");
    serve(second);
    wait_wake(4, "miss and fill");
    run_lookup(4, second, 1'b1, "miss and fill");
    run_lookup(6, third, 1'b0, "miss and fill");
    serve(third);
    wait_wake(6, "miss and fill");
    run_lookup(6, third, 1'b1, "miss and fill");
    run_lookup(7, second, 1'b1, "miss and fill");
    run_lookup(5, first, 1'b0, "miss and fill");
    serve(first);
    wait_wake(5, "miss and fill");
    run_lookup(5, first, 1'b1, "miss and fill");
    expect_idle("miss and fill");
    report("three nodes of one set, miss and fill in one odd cycle (O2)", start_errors);
  endtask

  // Two pinned ways and a third node: a pin release wakes the set waiter
  task automatic case_pinned_set();
    int start_errors;
    int release_cycle;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    start_errors = errors;
    first = node_at(40, 1);
    second = node_at(40, 2);
    third = node_at(40, 3);
    run_lookup(7, first, 1'b0, "pinned set");
    run_lookup(8, first, 1'b0, "pinned set");
    run_lookup(9, second, 1'b0, "pinned set");
    serve(first);
    run_lookup(8, first, 1'b1, "pinned set");
    run_lookup(8, third, 1'b0, "pinned set");
    serve(second);
    wait_wake(8, "pinned set");
    run_lookup(8, third, 1'b0, "pinned set");
    lookup(7, first);
    release_cycle = cycle + 1;
    step();
    step();
    step();
    expect_result(7, release_cycle, 1'b1, "pinned set");
    if (last_wake[8] != release_cycle + 1) begin
      fail($sformatf("pinned set: set waiter woken in cycle %0d, expected %0d", last_wake[8], release_cycle + 1));
    end
    run_lookup(8, third, 1'b0, "pinned set");
    serve(third);
    wait_wake(8, "pinned set");
    run_lookup(8, third, 1'b1, "pinned set");
    run_lookup(9, second, 1'b1, "pinned set");
    run_lookup(10, first, 1'b0, "pinned set");
    serve(first);
    wait_wake(10, "pinned set");
    run_lookup(10, first, 1'b1, "pinned set");
    expect_idle("pinned set");
    report("two pinned ways and a third node (O4, O6)", start_errors);
  endtask

  // Two holders of one pin hit in back-to-back passes, so the second reads the count in C2
  // while the first still has to write it
  task automatic case_back_to_back();
    int start_errors;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    start_errors = errors;
    first = node_at(90, 1);
    second = node_at(90, 2);
    third = node_at(90, 3);
    run_lookup(15, first, 1'b0, "back to back");
    run_lookup(16, first, 1'b0, "back to back");
    serve(first);
    wait_wake(15, "back to back");
    wait_wake(16, "back to back");
    run_lookup(15, first, 1'b1, "back to back");
    run_lookup(16, first, 1'b1, "back to back");
    run_lookup(17, second, 1'b0, "back to back");
    serve(second);
    wait_wake(17, "back to back");
    run_lookup(18, third, 1'b0, "back to back");
    serve(third);
    wait_wake(18, "back to back");
    run_lookup(18, third, 1'b1, "back to back");
    run_lookup(17, second, 1'b1, "back to back");
    expect_idle("back to back");
    report("pin holders in back-to-back passes", start_errors);
  endtask

  // Beats of two nodes interleave, and stray fills are dropped
  task automatic case_fills();
    int start_errors;
    int tag_a;
    int tag_b;
    logic [31:0] first;
    logic [31:0] second;
    start_errors = errors;
    first = node_at(60, 5);
    second = node_at(61, 5);
    run_lookup(11, first, 1'b0, "fills");
    run_lookup(12, second, 1'b0, "fills");
    wait_request(first, tag_a);
    wait_request(second, tag_b);
    send_beat(tag_a, 0, first);
    step();
    send_beat(200, 0, first);
    step();
    send_beat(tag_b, 0, second);
    step();
    send_beat(tag_b, 1, second);
    step();
    send_beat(tag_a, 1, first);
    step();
    wait_wake(11, "fills");
    wait_wake(12, "fills");
    send_beat(tag_a, 0, second);
    step();
    send_beat(tag_a, 1, second);
    step();
    send_beat(RAYS - 1, 0, second);
    step();
    settle(2);
    run_lookup(11, first, 1'b1, "fills");
    run_lookup(12, second, 1'b1, "fills");
    expect_idle("fills");
    report("interleaved beats and stray fills", start_errors);
  endtask

  // A root change clears the cache
  task automatic case_flush();
    int start_errors;
    logic [31:0] node;
    start_errors = errors;
    node = node_at(70, 9);
    run_lookup(13, node, 1'b0, "flush");
    serve(node);
    wait_wake(13, "flush");
    run_lookup(13, node, 1'b1, "flush");
    run_lookup(14, node, 1'b1, "flush");
    expect_idle("flush");
    to_even();
    flush = 1'b1;
    step();
    run_lookup(14, node, 1'b0, "flush");
    serve(node);
    wait_wake(14, "flush");
    run_lookup(14, node, 1'b1, "flush");
    expect_idle("flush");
    report("flush on a root change", start_errors);
  endtask

  // Pick a node, mostly from a few crowded sets
  function automatic logic [31:0] random_node();
    if ($urandom_range(99) < 70) begin
      return node_at(5 + $urandom_range(2), 1 + $urandom_range(4));
    end
    return node_at($urandom_range(127), $urandom_range(7));
  endfunction

  // Drive random lookups for a number of cycles
  task automatic random_traffic(input int cycles, input bit drain);
    int candidates [$];
    for (int i = 0; i < cycles; i++) begin
      step();
      if (!odd && $urandom_range(99) < 85) begin
        candidates.delete();
        for (int s = 0; s < RAYS; s++) begin
          if (state[s] == READY && ready_at[s] <= cycle && !(drain && new_node[s])) begin
            candidates.push_back(s);
          end
          if (state[s] == IDLE && !drain) begin
            candidates.push_back(s);
          end
        end
        if (candidates.size() > 0) begin
          int s;
          s = candidates[$urandom_range(candidates.size() - 1)];
          lk_valid = 1'b1;
          lk_slot = SLOT_BITS'(s);
          lk_node = (state[s] == IDLE || new_node[s]) ? random_node() : slot_node[s];
        end
      end
    end
  endtask

  task automatic drain_traffic(input string name);
    bit busy;
    int waited;
    busy = 1'b1;
    waited = 0;
    while (busy && waited < DRAIN_LIMIT) begin
      random_traffic(100, 1'b1);
      waited += 100;
      busy = !idle;
      for (int s = 0; s < RAYS; s++) begin
        if (state[s] == PARKED || state[s] == FLIGHT || (state[s] == READY && !new_node[s])) begin
          busy = 1'b1;
        end
      end
    end
    if (busy) begin
      fail($sformatf("%s: traffic did not drain", name));
    end
  endtask

  // Random traffic against the reference, with stray fills
  task automatic case_random();
    int start_errors;
    start_errors = errors;
    hits = 0;
    parks = 0;
    entry_wakes = 0;
    set_wakes = 0;
    bypass_hits = 0;
    close_and_allocate = 0;
    l1_auto = 1'b1;
    stray_percent = 1;
    $display("node_cache_tb: random run, %0d cycles", RANDOM_CYCLES);
    random_traffic(RANDOM_CYCLES, 1'b0);
    drain_traffic("random");
    stray_percent = 0;
    settle(8);
    expect_idle("random");
    $display("node_cache_tb: random run: %0d hits, %0d parks, %0d requests, %0d entry wakes, %0d set wakes",
             hits, parks, requests, entry_wakes, set_wakes);
    $display("node_cache_tb: random run: %0d bypass hits, %0d misses beside a closing fill, %0d dropped fills",
             bypass_hits, close_and_allocate, drops_seen);
    if (bypass_hits == 0 || close_and_allocate == 0 || set_wakes == 0 || drops_seen == 0) begin
      fail("random run missed a corner case");
    end
    report("random run with scoreboard", start_errors);
  endtask

  // Reset in mid-traffic, then look up again at once
  task automatic case_reset_in_traffic();
    int start_errors;
    start_errors = errors;
    l1_auto = 1'b1;
    random_traffic(3000, 1'b0);
    reset_cache(32);
    lk_valid = 1'b1;
    lk_slot = '0;
    lk_node = node_at(5, 1);
    step();
    step();
    expect_result(0, cycle - 1, 1'b0, "reset in traffic");
    random_traffic(3000, 1'b0);
    drain_traffic("reset in traffic");
    settle(8);
    expect_idle("reset in traffic");
    l1_auto = 1'b0;
    node_req_ready = 1'b1;
    report("reset in mid-traffic", start_errors);
  endtask

  initial begin
    clear_reference();
    $display("node_cache_tb: start");
    settle(4);
    case_reset();
    case_closing_fill();
    case_miss_and_fill();
    case_pinned_set();
    case_back_to_back();
    case_fills();
    case_flush();
    case_random();
    case_reset_in_traffic();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "node cache unit bench failed");
    end
    $finish;
  end

endmodule
