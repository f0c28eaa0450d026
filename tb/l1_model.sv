// Cluster L1 model

module l1_model #(
  parameter int MAX_NODES = 8192,
  parameter int MAX_FAR = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [31:0]  req_index,
  input  logic [7:0]   req_tag,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data,
  output logic [7:0]   fill_tag
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [31:0] index;
    logic [7:0]  tag;
    longint      due;
    int          beats;
    bit          stray;
  } request_t;

  logic [511:0] nodes [MAX_NODES];
  int node_count = 0;
  logic [543:0] far_nodes [MAX_FAR];
  int far_count = 0;

  request_t open[$];
  int latency_min = 4;
  int latency_max = 40;
  int beat_gap_min = 0;
  int beat_gap_max = 3;
  int fill_percent = 100;

  // Ready patterns: 0 always, 1 random, 2 long stretches, 3 never
  int ready_mode = 0;
  int ready_percent = 70;
  int stretch_left = 0;
  bit stretch_level = 1'b1;

  bit poke_in_reset = 1'b0;
  int requests = 0;
  int repeats = 0;
  int most_open = 0;
  bit asked [logic [31:0]];
  int strays = 0;
  int errors = 0;
  string first_error;

  int reset_cycles = 0;
  bit holding = 1'b0;
  int holding_entry = 0;
  bit request_waiting = 1'b0;
  logic [31:0] waiting_index;
  logic [7:0] waiting_tag;

  initial begin
    req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_tag = '0;
  end

  function automatic void report(string text);
    $display("[%0t] ERROR l1: cycle %0d: %s", $realtime, cycle, text);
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
      stretch_left = stretch_level ? $urandom_range(1, 80) : $urandom_range(20, 600);
    end
    stretch_left--;
    return stretch_level;
  endfunction

  // Load a scene; the tile must be idle
  task automatic load(string folder, int count);
    if (count > MAX_NODES) begin
      report($sformatf("%s holds %0d nodes, more than %0d", folder, count, MAX_NODES));
      return;
    end
    for (int i = 0; i < MAX_NODES; i++) begin
      nodes[i] = '0;
    end
    $readmemh({folder, "/nodes.hex"}, nodes, 0, count - 1);
    node_count = count;
  endtask

  // Load the nodes beyond the dense lines, each with its index
  task automatic load_far(string folder, int count);
    if (count > MAX_FAR) begin
      report($sformatf("%s holds %0d far nodes, more than %0d", folder, count, MAX_FAR));
      return;
    end
    far_count = count;
    if (count > 0) begin
      $readmemh({folder, "/far.hex"}, far_nodes, 0, count - 1);
    end
  endtask

  // Find a far node by its index
  function automatic int far_line(logic [31:0] index);
    for (int i = 0; i < far_count; i++) begin
      if (far_nodes[i][543:512] == index) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Look up the line of a node
  function automatic logic [511:0] line_of(logic [31:0] index);
    int far = far_line(index);
    if (far >= 0) begin
      return far_nodes[far][511:0];
    end
    return index < 32'(MAX_NODES) ? nodes[index] : '0;
  endfunction

  // Queue a fill whose tag matches no open entry
  task automatic send_stray(logic [7:0] tag);
    request_t entry;
    entry.index = '0;
    entry.tag = tag;
    entry.due = cycle;
    entry.beats = 0;
    entry.stray = 1'b1;
    open.push_back(entry);
    strays++;
  endtask

  // Count the requests still waiting for their last beat
  function automatic int open_requests();
    int count = 0;
    foreach (open[i]) begin
      count += int'(!open[i].stray);
    end
    return count;
  endfunction

  function automatic bit idle();
    return open.size() == 0 && !holding;
  endfunction

  function automatic void clear_counts();
    requests = 0;
    strays = 0;
  endfunction

  // Start counting repeated requests afresh, after the cache has been cleared
  function automatic void forget_requests();
    asked.delete();
    repeats = 0;
  endfunction

  // Accept requests
  task automatic take_request();
    request_t entry;

    if (request_waiting && (!req_valid || req_index != waiting_index || req_tag != waiting_tag)) begin
      report($sformatf("node_req changed while stalled: node %0h tag %0d became valid %0b node %0h tag %0d",
                       waiting_index, waiting_tag, req_valid, req_index, req_tag));
    end

    req_ready = next_ready();
    request_waiting = req_valid && !req_ready;
    waiting_index = req_index;
    waiting_tag = req_tag;
    if (!(req_valid && req_ready)) begin
      return;
    end

    if (req_index >= 32'(node_count) && far_line(req_index) < 0) begin
      report($sformatf("request for node %0h, beyond the %0d nodes of the scene", req_index, node_count));
    end
    foreach (open[i]) begin
      if (!open[i].stray && open[i].tag == req_tag) begin
        report($sformatf("request tag %0d reused while node %0h is still open", req_tag, open[i].index));
      end
    end

    entry.index = req_index;
    entry.tag = req_tag;
    entry.due = cycle + 1 + longint'($urandom_range(latency_min, latency_max));
    entry.beats = 0;
    entry.stray = 1'b0;
    open.push_back(entry);
    requests++;
    if (open_requests() > most_open) begin
      most_open = open_requests();
    end
    if (asked.exists(req_index)) begin
      repeats++;
    end
    asked[req_index] = 1'b1;
  endtask

  // Send fill beats, low half first per node, nodes interleaved
  task automatic send_fill();
    int ready_entries[$];
    int pick;
    logic [511:0] line;

    if (!holding) begin
      foreach (open[i]) begin
        if (open[i].due <= cycle) begin
          ready_entries.push_back(i);
        end
      end
      if (ready_entries.size() > 0 && $urandom_range(99) < fill_percent) begin
        holding = 1'b1;
        holding_entry = ready_entries[$urandom_range(ready_entries.size() - 1)];
      end
    end

    if (!holding) begin
      fill_valid = 1'b0;
      fill_tag = 8'($urandom());
      fill_data = {8{$urandom()}};
      return;
    end

    line = line_of(open[holding_entry].index);
    if (open[holding_entry].stray) begin
      line = {16{$urandom()}};
    end
    fill_valid = 1'b1;
    fill_tag = open[holding_entry].tag;
    fill_data = open[holding_entry].beats == 0 ? line[255:0] : line[511:256];

    if (fill_ready) begin
      holding = 1'b0;
      open[holding_entry].beats++;
      if (open[holding_entry].beats == 2 || open[holding_entry].stray) begin
        open.delete(holding_entry);
      end else begin
        open[holding_entry].due = cycle + 1 + longint'($urandom_range(beat_gap_min, beat_gap_max));
      end
    end
  endtask

  // Drive the L1 ports just after each rising edge
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      clear_counts();
      open.delete();
      holding = 1'b0;
      request_waiting = 1'b0;
      req_ready = 1'b1;
      fill_valid = poke_in_reset;
      fill_tag = 8'($urandom());
      fill_data = {8{$urandom()}};
      if (reset_cycles > 1 && fill_ready) begin
        report("node_fill_ready high while core_rst_n is low");
      end
      if (reset_cycles > 1 && req_valid) begin
        report("node_req_valid high while core_rst_n is low");
      end
    end else begin
      reset_cycles = 0;
      take_request();
      send_fill();
    end
  end

endmodule
