// Intersection unit model and leaf checker

module intersection_model #(
  parameter int MAX_RAYS = 2048,
  parameter int MAX_RECORDS = 32768
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,

  input  logic         leaf_out_valid,
  output logic         leaf_out_ready,
  input  logic [31:0]  leaf_out_node,
  input  logic [31:0]  leaf_out_tmax,
  input  logic [7:0]   leaf_out_type,
  input  logic [7:0]   leaf_out_slot,

  output logic         leaf_res_valid,
  output logic         leaf_res_hit,
  output logic [31:0]  leaf_res_tmax,
  output logic [7:0]   leaf_res_slot,
  output logic [7:0]   leaf_res_type,

  input  logic         started_valid,
  input  logic [7:0]   started_slot,
  input  logic [31:0]  started_ray,
  input  logic [31:0]  started_tmax,
  input  logic         finished_valid,
  input  logic [7:0]   finished_slot,
  input  logic [63:0]  finished_cycle
);

  timeunit 1ns;
  timeprecision 1ps;

  // A result driven before edge m is written at edge m + 1 and read by a record loaded at edge m + 2 or later
  localparam int EFFECT_CYCLES = 3;

  typedef struct {
    logic [31:0] value;
    longint      cycle;
  } hit_t;

  typedef struct {
    int          slot;
    logic        hit;
    logic [31:0] tmax;
    logic [7:0]  kind;
    longint      due;
    bit          stray;
    bit          held;
  } answer_t;

  logic [103:0] records [MAX_RECORDS];
  logic [31:0] index [MAX_RAYS];

  bit active [256] = '{default: 0};
  int slot_ray [256];
  int position [256];
  int outstanding [256] = '{default: 0};
  logic [31:0] initial_tmax [256];
  longint last_answer [256];
  hit_t hits [256][$];

  answer_t answers[$];
  int latency_min = 2;
  int latency_max = 30;
  bit scramble_misses = 1'b0;
  int answer_percent = 100;

  // Results of one slot held back until its ray has sent every leaf, or until leaf_out stands idle
  int hold_slot = -1;
  int hold_idle_limit = 0;
  int hold_idle = 0;
  int held_most = 0;
  int hold_releases = 0;

  // Cycles from a ray's last result to its ray_done transfer
  int retire_limit = 0;
  longint retire_worst = 0;
  int retire_worst_slot = -1;
  int retire_late = 0;
  bit late [256] = '{default: 0};

  // Ready patterns: 0 always, 1 random, 2 long stretches, 3 never
  int ready_mode = 0;
  int ready_percent = 70;
  int stretch_left = 0;
  bit stretch_level = 1'b1;

  bit out_waiting = 1'b0;
  logic [79:0] waiting_payload;
  bit out_seen = 1'b0;
  bit out_taken = 1'b0;
  longint record_cycle = 0;
  int result_slot = -1;

  bit poke_in_reset = 1'b0;
  int reset_cycles = 0;
  int leaves = 0;
  int strays = 0;
  int same_cycle_loads = 0;
  longint leaf_cycles[$];
  int errors = 0;
  string first_error;

  initial begin
    leaf_out_ready = 1'b0;
    leaf_res_valid = 1'b0;
    leaf_res_hit = 1'b0;
    leaf_res_tmax = '0;
    leaf_res_slot = '0;
    leaf_res_type = '0;
  end

  function automatic void report(string text);
    $display("[%0t] ERROR intersection: cycle %0d: %s", $realtime, cycle, text);
    if (errors == 0) begin
      first_error = text;
    end
    errors++;
  endfunction

  function automatic logic next_ready();
    if (ready_mode == 0) begin
      return 1'b1;
    end
    if (ready_mode == 1) begin
      return $urandom_range(99) < ready_percent;
    end
    if (ready_mode == 3) begin
      return 1'b0;
    end
    if (stretch_left == 0) begin
      stretch_level = !stretch_level;
      stretch_left = stretch_level ? $urandom_range(1, 80) : $urandom_range(20, 800);
    end
    stretch_left--;
    return stretch_level;
  endfunction

  // FP32 a <= b for values without NaN; the two zeros are equal
  function automatic bit fp_le(logic [31:0] a, logic [31:0] b);
    if (a[30:0] == 0 && b[30:0] == 0) begin
      return 1'b1;
    end
    if (a[31] != b[31]) begin
      return a[31];
    end
    return a[31] ? a[30:0] >= b[30:0] : a[30:0] <= b[30:0];
  endfunction

  task automatic load(string folder, int rays, int count);
    if (rays > MAX_RAYS || count > MAX_RECORDS) begin
      report($sformatf("%s holds %0d rays and %0d leaf records, more than the bench holds", folder, rays, count));
      return;
    end
    $readmemh({folder, "/index.hex"}, index, 0, rays - 1);
    if (count > 0) begin
      $readmemh({folder, "/leaves.hex"}, records, 0, count - 1);
    end
  endtask

  function automatic int first_record(int ray);
    return int'(index[ray][31:16]);
  endfunction

  function automatic int leaf_count(int ray);
    return int'(index[ray][15:0]);
  endfunction

  // Queue a result for a slot with no outstanding leaf
  function automatic void send_stray(int slot);
    answer_t answer;
    answer.slot = slot;
    answer.hit = $urandom_range(1);
    answer.tmax = $urandom_range(1) ? 32'h00000000 : $urandom();
    answer.kind = 8'h01;
    answer.due = cycle;
    answer.stray = 1'b1;
    answer.held = 1'b0;
    answers.push_front(answer);
    strays++;
  endfunction

  function automatic bit idle();
    return answers.size() == 0;
  endfunction

  function automatic void clear_counts();
    leaves = 0;
    strays = 0;
  endfunction

  function automatic void clear_slots();
    for (int s = 0; s < 256; s++) begin
      active[s] = 1'b0;
      hits[s].delete();
    end
    answers.delete();
    out_waiting = 1'b0;
    out_seen = 1'b0;
    clear_counts();
  endfunction

  function automatic void ray_started(int slot, int ray, logic [31:0] tmax);
    if (active[slot]) begin
      report($sformatf("slot %0d started a ray while ray %0d is still active", slot, slot_ray[slot]));
    end
    active[slot] = 1'b1;
    slot_ray[slot] = ray;
    position[slot] = 0;
    outstanding[slot] = 0;
    initial_tmax[slot] = tmax;
    last_answer[slot] = -1;
    late[slot] = 1'b0;
    hits[slot].delete();
  endfunction

  function automatic void ray_finished(int slot, longint done_cycle);
    int ray;
    if (!active[slot]) begin
      report($sformatf("ray_done for slot %0d, which holds no ray", slot));
      return;
    end
    ray = slot_ray[slot];
    if (position[slot] != leaf_count(ray)) begin
      report($sformatf("ray %0d (slot %0d) retired after %0d of its %0d leaves", ray, slot, position[slot],
                       leaf_count(ray)));
    end
    if (outstanding[slot] != 0 || last_answer[slot] >= done_cycle) begin
      report($sformatf("ray %0d (slot %0d) retired with %0d leaf results not yet presented", ray, slot,
                       outstanding[slot]));
    end

    // Measure the retire wait
    if (last_answer[slot] >= 0 && done_cycle - last_answer[slot] > retire_worst) begin
      retire_worst = done_cycle - last_answer[slot];
      retire_worst_slot = slot;
    end
    if (retire_limit > 0 && last_answer[slot] >= 0 && done_cycle - last_answer[slot] > retire_limit && !late[slot]) begin
      retire_late++;
      report($sformatf("ray %0d (slot %0d) reached ray_done %0d cycles after its last result, limit %0d", ray, slot,
                       done_cycle - last_answer[slot], retire_limit));
    end
    active[slot] = 1'b0;
  endfunction

  // Check one accepted leaf_out record against the model
  function automatic void take_leaf();
    int slot = int'(leaf_out_slot);
    int ray;
    int record;
    logic [103:0] expected;
    logic [31:0] expected_tmax;
    answer_t answer;

    leaves++;
    leaf_cycles.push_back(cycle + 1);
    if (!active[slot]) begin
      report($sformatf("leaf_out for slot %0d, which holds no ray (node %08h type %02h)", slot, leaf_out_node,
                       leaf_out_type));
      return;
    end
    ray = slot_ray[slot];
    if (position[slot] >= leaf_count(ray)) begin
      report($sformatf("ray %0d (slot %0d): extra leaf %0d, node %08h type %02h; the model gives %0d", ray, slot,
                       position[slot], leaf_out_node, leaf_out_type, leaf_count(ray)));
      position[slot]++;
      return;
    end

    record = first_record(ray) + position[slot];
    expected = records[record];
    if (leaf_out_node != expected[79:48] || leaf_out_type != expected[47:40]) begin
      report($sformatf("ray %0d (slot %0d) leaf %0d: expected node %08h type %02h, got node %08h type %02h", ray,
                       slot, position[slot], expected[79:48], expected[47:40], leaf_out_node, leaf_out_type));
    end

    // Check tmax: the running minimum of the hits written before the load cycle
    expected_tmax = initial_tmax[slot];
    foreach (hits[slot][i]) begin
      if (hits[slot][i].cycle + EFFECT_CYCLES <= record_cycle && !fp_le(expected_tmax, hits[slot][i].value)) begin
        expected_tmax = hits[slot][i].value;
      end
    end
    if (leaf_out_tmax != expected_tmax) begin
      report($sformatf("ray %0d (slot %0d) leaf %0d: leaf_out_tmax %08h, expected %08h (initial %08h, %0d hits returned)",
                       ray, slot, position[slot], leaf_out_tmax, expected_tmax, initial_tmax[slot],
                       hits[slot].size()));
      $display("[%0t] intersection: record loaded at the edge ending cycle %0d", $realtime, record_cycle - 1);
      foreach (hits[slot][i]) begin
        $display("[%0t] intersection: hit %08h presented in cycle %0d", $realtime, hits[slot][i].value,
                 hits[slot][i].cycle);
      end
    end

    // Schedule the model's answer
    answer.slot = slot;
    answer.hit = expected[32];
    answer.tmax = expected[31:0];
    answer.kind = leaf_out_type;
    answer.due = cycle + 1 + longint'($urandom_range(latency_min, latency_max));
    answer.stray = 1'b0;
    answer.held = slot == hold_slot;
    if (!answer.hit && scramble_misses) begin
      case ($urandom_range(3))
        0: answer.tmax = 32'h00000000;
        1: answer.tmax = 32'h80000000;
        2: answer.tmax = 32'h00000001;
        default: answer.tmax = $urandom();
      endcase
    end
    answers.push_back(answer);
    outstanding[slot]++;
    position[slot]++;
  endfunction

  // Present the earliest due result
  function automatic void drive_result();
    int pick = -1;
    answer_t answer;

    foreach (answers[i]) begin
      if (answers[i].held) begin
        continue;
      end
      if (answers[i].due <= cycle && (pick < 0 || answers[i].due < answers[pick].due)) begin
        pick = i;
      end
    end
    if (pick < 0 || $urandom_range(99) >= answer_percent) begin
      leaf_res_valid = 1'b0;
      leaf_res_hit = $urandom_range(1);
      leaf_res_tmax = $urandom();
      leaf_res_slot = 8'($urandom());
      leaf_res_type = 8'($urandom());
      return;
    end

    answer = answers[pick];
    answers.delete(pick);
    leaf_res_valid = 1'b1;
    leaf_res_hit = answer.hit;
    leaf_res_tmax = answer.tmax;
    leaf_res_slot = 8'(answer.slot);
    leaf_res_type = answer.kind;
    if (answer.stray) begin
      return;
    end
    outstanding[answer.slot]--;
    last_answer[answer.slot] = cycle;
    if (answer.hit) begin
      hits[answer.slot].push_back('{answer.tmax, cycle});
    end
  endfunction

  // Report a finished ray still without ray_done at the limit
  function automatic void check_waits();
    if (retire_limit == 0) begin
      return;
    end
    for (int slot = 0; slot < 256; slot++) begin
      if (active[slot] && !late[slot] && outstanding[slot] == 0 && last_answer[slot] >= 0 &&
          position[slot] == leaf_count(slot_ray[slot]) && cycle - last_answer[slot] > retire_limit) begin
        late[slot] = 1'b1;
        retire_late++;
        report($sformatf("ray %0d (slot %0d) still has no ray_done %0d cycles after its last result, limit %0d",
                         slot_ray[slot], slot, cycle - last_answer[slot], retire_limit));
      end
    end
  endfunction

  // Release the held results once the ray has sent every leaf. A tile that stops sending leaves while it waits
  // for results gets those held so far after an idle stretch, and the next ones are held again.
  function automatic void check_hold();
    int held = 0;
    bit last;

    if (hold_slot < 0 || !active[hold_slot]) begin
      return;
    end
    foreach (answers[i]) begin
      held += int'(answers[i].held);
    end
    if (held > held_most) begin
      held_most = held;
    end
    hold_idle = leaf_out_valid || held == 0 ? 0 : hold_idle + 1;
    last = position[hold_slot] == leaf_count(slot_ray[hold_slot]);
    if (!last && !(hold_idle_limit > 0 && hold_idle >= hold_idle_limit)) begin
      return;
    end

    if (last) begin
      $display("[%0t] intersection: cycle %0d: slot %0d sent all %0d leaves, releasing %0d held results", $realtime,
               cycle, hold_slot, position[hold_slot], held);
      hold_slot = -1;
    end else begin
      $display("[%0t] intersection: cycle %0d: leaf_out idle for %0d cycles after %0d of %0d leaves of slot %0d, releasing %0d held results",
               $realtime, cycle, hold_idle, position[hold_slot], leaf_count(slot_ray[hold_slot]), hold_slot, held);
      hold_releases++;
    end
    foreach (answers[i]) begin
      answers[i].held = 1'b0;
    end
    hold_idle = 0;
  endfunction

  // Drive the east ports just after each rising edge
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      clear_slots();
      leaf_out_ready = $urandom_range(1);
      leaf_res_valid = poke_in_reset && $urandom_range(1);
      leaf_res_hit = $urandom_range(1);
      leaf_res_tmax = $urandom_range(1) ? 32'h00000000 : $urandom();
      leaf_res_slot = 8'($urandom_range(31));
      leaf_res_type = 8'($urandom());
      result_slot = -1;
      if (reset_cycles > 1 && leaf_out_valid) begin
        report("leaf_out_valid high while core_rst_n is low");
      end
    end else begin
      reset_cycles = 0;

      if (started_valid) begin
        ray_started(int'(started_slot), int'(started_ray), started_tmax);
      end
      if (finished_valid) begin
        ray_finished(int'(finished_slot), longint'(finished_cycle));
      end

      // Check that a stalled record holds
      if (out_waiting && (!leaf_out_valid ||
                          {leaf_out_node, leaf_out_tmax, leaf_out_type, leaf_out_slot} != waiting_payload)) begin
        report($sformatf("leaf_out changed while stalled: %020h became valid %0b %020h", waiting_payload,
                         leaf_out_valid, {leaf_out_node, leaf_out_tmax, leaf_out_type, leaf_out_slot}));
      end

      // Note when the record on the port was loaded
      if (leaf_out_valid && !(out_seen && !out_taken)) begin
        record_cycle = cycle;
        if (result_slot == int'(leaf_out_slot)) begin
          same_cycle_loads++;
        end
      end

      leaf_out_ready = next_ready();
      out_taken = leaf_out_valid && leaf_out_ready;
      out_seen = leaf_out_valid;
      out_waiting = leaf_out_valid && !leaf_out_ready;
      waiting_payload = {leaf_out_node, leaf_out_tmax, leaf_out_type, leaf_out_slot};
      if (out_taken) begin
        take_leaf();
      end

      check_hold();
      check_waits();
      drive_result();
      result_slot = leaf_res_valid ? int'(leaf_res_slot) : -1;
    end
  end

endmodule
