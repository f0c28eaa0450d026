// Leaf hand-off

module leaf_handoff #(
  parameter int RAYS       = 24,
  parameter int SLOT_BITS  = $clog2(RAYS),
  parameter int DEPTH      = 32,
  parameter int COUNT_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 issue,
  output logic                 credit_ok,
  input  logic                 c4_kill,
  input  logic                 c4_valid,
  input  logic                 c5_valid,
  input  logic [47:0]          c5_types,

  input  logic                 intake_valid,
  input  logic [SLOT_BITS-1:0] intake_slot,

  input  logic [2:0]           lq_push_count,
  input  logic [191:0]         lq_push_node,
  input  logic [47:0]          lq_push_type,
  input  logic [SLOT_BITS-1:0] lq_push_slot,

  output logic [SLOT_BITS-1:0] leaf_rd_slot,
  input  logic [31:0]          leaf_rd_tmax,

  output logic                 leaf_out_valid,
  input  logic                 leaf_out_ready,
  output logic [31:0]          leaf_out_node,
  output logic [31:0]          leaf_out_tmax,
  output logic [7:0]           leaf_out_type,
  output logic [7:0]           leaf_out_slot,

  input  logic                 leaf_res_valid,
  input  logic                 leaf_res_hit,
  input  logic [31:0]          leaf_res_tmax,
  input  logic [7:0]           leaf_res_slot,

  output logic [RAYS-1:0]      lr_hits,
  output logic [31:0]          lr_tmax,

  output logic [RAYS-1:0]      leaves_zero,
  output logic [RAYS-1:0]      leaves_over,
  output logic                 ev_leaf_out,
  output logic                 ev_leaf_error
);

  localparam int RESERVE = 6;
  localparam int SELECT_LIMIT = 2 ** COUNT_BITS - 1 - RESERVE;
  localparam int CARRY_STAGES = 10;
  localparam int LANES = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(DEPTH + 1) + 1;

  // Count the leaf-type children in C5
  logic [5:0] leaf_child;
  logic [1:0] low_children;
  logic [1:0] high_children;
  logic [2:0] leaf_types;

  always_comb begin
    for (int child = 0; child < RESERVE; child++) begin
      leaf_child[child] = !c5_types[8 * child + 7] && (c5_types[8 * child +: 7] != 7'd0);
    end
  end

  assign low_children = 2'(leaf_child[0]) + 2'(leaf_child[1]) + 2'(leaf_child[2]);
  assign high_children = 2'(leaf_child[3]) + 2'(leaf_child[4]) + 2'(leaf_child[5]);
  assign leaf_types = c5_valid ? 3'(low_children) + 3'(high_children) : 3'd0;

  // Carry each pass's count from C6 to C15
  logic [2:0] carried_types_q [CARRY_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < CARRY_STAGES; stage++) begin
        carried_types_q[stage] <= '0;
      end
    end else begin
      carried_types_q[0] <= leaf_types;
      for (int stage = 1; stage < CARRY_STAGES; stage++) begin
        carried_types_q[stage] <= carried_types_q[stage - 1];
      end
    end
  end

  // Register the selection and the dequeue, which keeps the scheduler and the queue read off the credit adder
  logic issue_q;
  logic dequeued_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= issue;
    end
  end

  // Hold the count with the last C5 count still in it, and take that count off one cycle later. The C5 count
  // starts at the node SRAM output, so it meets only a 3-bit compare on its way to the registered credit flag.
  logic [CREDIT_BITS-1:0] held_q;
  logic [CREDIT_BITS-1:0] available;
  logic [4:0]             early_q;
  logic [5:0]             change;
  logic [CREDIT_BITS-1:0] settled;
  logic [CREDIT_BITS-1:0] margin;
  logic                   credit_q;

  assign available = held_q - CREDIT_BITS'(carried_types_q[0]);

  // Sum the returns of C5 and C15 and the dequeue a cycle ahead, from the values their registers are loaded with
  always_ff @(posedge clk) begin
    if (rst) begin
      early_q <= '0;
    end else begin
      early_q <= (c4_valid ? 5'(RESERVE) : 5'd0) + 5'(carried_types_q[CARRY_STAGES-2]) + 5'(load_stage);
    end
  end

  assign change = 6'(early_q)
                + (c4_kill ? 6'(RESERVE) : 6'd0)
                - 6'(carried_types_q[0])
                - (issue_q ? 6'(RESERVE) : 6'd0)
                - 6'(lq_push_count);

  assign settled = held_q + {{(CREDIT_BITS - 6){change[5]}}, change};

  // Decide whether six credits remain once this cycle's leaf-type children are taken
  assign margin = settled - CREDIT_BITS'(RESERVE);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= CREDIT_BITS'(DEPTH);
      credit_q <= 1'b1;
    end else begin
      held_q <= settled;
      credit_q <= (settled >= CREDIT_BITS'(2 * RESERVE)) ||
                  ((settled >= CREDIT_BITS'(RESERVE)) && (leaf_types <= margin[2:0]));
    end
  end

  assign credit_ok = credit_q;

  // Spread the pushes over eight lanes, one per low pointer value. Each lane's record select and row are registered from the next write pointer.
  localparam int ROW_BITS = POINTER_BITS - 3;

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [RESERVE-1:0]      push_mask;
  logic [RESERVE-1:0]      lane_record_q [LANES];
  logic [ROW_BITS-1:0]     lane_row_q    [LANES];
  logic                    lane_enable   [LANES];
  logic [31:0]             lane_node     [LANES];
  logic [7:0]              lane_type     [LANES];

  assign write_pointer_next = rst ? '0 : write_pointer_q + POINTER_BITS'(lq_push_count);

  always_comb begin
    for (int j = 0; j < RESERVE; j++) begin
      push_mask[j] = 3'(j) < lq_push_count;
    end
  end

  always_ff @(posedge clk) begin
    write_pointer_q <= write_pointer_next;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0]              record_next;
    logic [POINTER_BITS-1:0] position_next;

    assign record_next = 3'(lane) - write_pointer_next[2:0];
    assign position_next = write_pointer_next + POINTER_BITS'(record_next);

    // Entries of a lane share the low pointer bits, which equal the lane number
    always_ff @(posedge clk) begin
      assert (rst || position_next[2:0] == 3'(lane));
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < RESERVE; j++) begin
        lane_record_q[lane][j] <= record_next == 3'(j);
      end
      lane_row_q[lane] <= position_next[POINTER_BITS-1:3];
    end

    assign lane_enable[lane] = |(lane_record_q[lane] & push_mask);

    always_comb begin
      lane_node[lane] = '0;
      lane_type[lane] = '0;
      for (int j = 0; j < RESERVE; j++) begin
        lane_node[lane] = lane_node[lane] | ({32{lane_record_q[lane][j]}} & lq_push_node[32 * j +: 32]);
        lane_type[lane] = lane_type[lane] | ({8{lane_record_q[lane][j]}} & lq_push_type[8 * j +: 8]);
      end
    end
  end

  // Queue entries
  logic [31:0]          entry_node [DEPTH];
  logic [7:0]           entry_type [DEPTH];
  logic [SLOT_BITS-1:0] entry_slot [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    localparam int LANE = entry % LANES;

    logic                 write_here;
    logic                 entry_clock;
    logic [31:0]          node_q;
    logic [7:0]           type_q;
    logic [SLOT_BITS-1:0] slot_q;

    assign write_here = lane_enable[LANE] && (lane_row_q[LANE] == ROW_BITS'(entry / LANES));

    clock_gate #(.SIZE(3)) u_entry_gate (
      .clk        (clk),
      .enable     (write_here),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      node_q <= lane_node[LANE];
      type_q <= lane_type[LANE];
      slot_q <= lq_push_slot;
    end

    assign entry_node[entry] = node_q;
    assign entry_type[entry] = type_q;
    assign entry_slot[entry] = slot_q;
  end

  // Read the head through the one-hot read pointer
  logic [DEPTH-1:0]     read_select_q;
  logic [31:0]          head_node;
  logic [7:0]           head_type;
  logic [SLOT_BITS-1:0] head_slot;

  always_comb begin
    head_node = '0;
    head_type = '0;
    head_slot = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_node = head_node | ({32{read_select_q[entry]}} & entry_node[entry]);
      head_type = head_type | ({8{read_select_q[entry]}} & entry_type[entry]);
      head_slot = head_slot | ({SLOT_BITS{read_select_q[entry]}} & entry_slot[entry]);
    end
  end

  // Move the head to the staging register, where the slot's tmax is read
  logic                    filled_q;
  logic [POINTER_BITS:0]   used_q;
  logic [POINTER_BITS:0]   used_after_push;
  logic                    stage_valid_q;
  logic [31:0]             stage_node_q;
  logic [7:0]              stage_type_q;
  logic [SLOT_BITS-1:0]    stage_slot_q;
  logic                    skid_valid_q;
  logic                    stage_leave;
  logic                    load_stage;
  logic                    stage_clock;

  // The stage moves on whenever the skid register is empty, so leaf_out_ready never reaches the queue
  assign stage_leave = stage_valid_q && !skid_valid_q;
  assign load_stage = filled_q && (!stage_valid_q || stage_leave);
  assign used_after_push = used_q + (POINTER_BITS + 1)'(lq_push_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q <= '0;
      filled_q <= 1'b0;
      read_select_q <= DEPTH'(1);
      stage_valid_q <= 1'b0;
      dequeued_q <= 1'b0;
    end else begin
      if (load_stage) begin
        used_q <= used_after_push - 1'b1;
        filled_q <= used_after_push > (POINTER_BITS + 1)'(1);
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end else begin
        used_q <= used_after_push;
        filled_q <= used_after_push != '0;
      end
      stage_valid_q <= load_stage || (stage_valid_q && !stage_leave);
      dequeued_q <= load_stage;
    end
  end

  clock_gate #(.SIZE(3)) u_stage_gate (
    .clk        (clk),
    .enable     (load_stage),
    .test_enable(scan_en),
    .gated_clk  (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_node_q <= head_node;
    stage_type_q <= head_type;
    stage_slot_q <= head_slot;
  end

  // Send the record to the port register, or to the skid register while the port is stalled
  logic                 port_free;
  logic                 port_hold;
  logic                 port_load;
  logic                 skid_load;
  logic                 skid_next;
  logic [31:0]          skid_node_q;
  logic [7:0]           skid_type_q;
  logic [SLOT_BITS-1:0] stage_slot_next;
  logic [SLOT_BITS-1:0] held_slot;
  logic [SLOT_BITS-1:0] read_slot_q;
  logic [SLOT_BITS-1:0] port_slot_q;
  logic                 skid_clock;
  logic                 port_clock;

  assign port_free = !leaf_out_valid || leaf_out_ready;
  assign port_hold = leaf_out_valid && !leaf_out_ready;
  assign port_load = port_free && (skid_valid_q || stage_leave);
  assign skid_load = stage_leave && !port_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_out_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      leaf_out_valid <= skid_valid_q || stage_leave || !port_free;
      skid_valid_q <= skid_load || (skid_valid_q && !port_free);
    end
  end

  clock_gate #(.SIZE(3)) u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_node_q <= stage_node_q;
    skid_type_q <= stage_type_q;
  end

  // Point the tmax read at the record the port loads next
  assign skid_next = port_hold && (skid_valid_q || stage_valid_q);
  assign stage_slot_next = load_stage ? head_slot : stage_slot_q;
  assign held_slot = skid_valid_q ? read_slot_q : stage_slot_q;

  // Hold the skid's slot here rather than in a skid field. While the skid is full this register already holds
  // its slot, and otherwise it holds the staging slot, so the port takes its slot from here in both cases.
  always_ff @(posedge clk) begin
    read_slot_q <= skid_next ? held_slot : stage_slot_next;
  end

  assign leaf_rd_slot = read_slot_q;

  // Gate the port register so that leaf_out_ready drives one clock-gate enable instead of 80 data muxes. Take
  // tmax from the read port in the load cycle, never from the skid, so that a record that waited there still
  // carries every result written before it was loaded.
  clock_gate #(.SIZE(4)) u_port_gate (
    .clk        (clk),
    .enable     (port_load),
    .test_enable(scan_en),
    .gated_clk  (port_clock)
  );

  always_ff @(posedge port_clock) begin
    leaf_out_node <= skid_valid_q ? skid_node_q : stage_node_q;
    leaf_out_type <= skid_valid_q ? skid_type_q : stage_type_q;
    leaf_out_tmax <= leaf_rd_tmax;
    port_slot_q <= read_slot_q;
  end

  // Tie the slot bits above SLOT_BITS to 0
  assign leaf_out_slot = 8'(port_slot_q);

  // Register the result port as it arrives. Its slot is decoded in the next cycle, where the result also
  // lowers the slot's count, so the late east-edge inputs reach flops only.
  logic        result_valid_q;
  logic        result_hit_q;
  logic [31:0] result_tmax_q;
  logic [7:0]  result_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= leaf_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_hit_q <= leaf_res_hit;
    result_tmax_q <= leaf_res_tmax;
    result_slot_q <= leaf_res_slot;
  end

  // Take the result for a slot below RAYS with a leaf outstanding, and count any other as an error
  logic [RAYS-1:0] result_here;

  always_comb begin
    for (int slot = 0; slot < RAYS; slot++) begin
      result_here[slot] = result_valid_q && (result_slot_q == 8'(slot)) && !leaves_zero[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_leaf_error <= 1'b0;
    end else begin
      ev_leaf_error <= result_valid_q && (result_here == '0);
    end
  end

  assign lr_hits = result_hit_q ? result_here : '0;
  assign lr_tmax = result_tmax_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_leaf_out <= 1'b0;
    end else begin
      ev_leaf_out <= leaf_out_valid && leaf_out_ready;
    end
  end

  // Count the pushes one cycle late, in C16. The first result for a leaf comes three cycles after that at the earliest.
  logic [2:0]      counted_pushes_q;
  logic [RAYS-1:0] counted_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      counted_pushes_q <= '0;
    end else begin
      counted_pushes_q <= lq_push_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RAYS; slot++) begin
      counted_select_q[slot] <= lq_push_slot == SLOT_BITS'(slot);
    end
  end

  // Outstanding leaves per slot
  for (genvar slot = 0; slot < RAYS; slot++) begin : g_slot
    logic                  clear_here;
    logic                  push_here;
    logic                  count_clock;
    logic [COUNT_BITS-1:0] added;
    logic [COUNT_BITS-1:0] outstanding_q;

    assign clear_here = rst || (intake_valid && intake_slot == SLOT_BITS'(slot));
    assign push_here = (counted_pushes_q != 3'd0) && counted_select_q[slot];
    assign added = push_here ? COUNT_BITS'(counted_pushes_q) : '0;

    clock_gate #(.SIZE(2)) u_count_gate (
      .clk        (clk),
      .enable     (clear_here || push_here || result_here[slot]),
      .test_enable(scan_en),
      .gated_clk  (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (clear_here) begin
        outstanding_q <= '0;
      end else begin
        outstanding_q <= outstanding_q + added - COUNT_BITS'(result_here[slot]);
      end
    end

    assign leaves_zero[slot] = outstanding_q == '0;

    // Hold the slot from selection while one more pass could overflow its count. The scheduler registers this
    // flag into its eligible set, a cycle after the count. That is safe because a pass's leaves are counted at
    // the end of its C16, its slot is selected again in C18 at the earliest, and results only lower the count.
    assign leaves_over[slot] = outstanding_q > COUNT_BITS'(SELECT_LIMIT);

    // Check that a pass finds room for its leaves and the count never wraps
    always_ff @(posedge clk) begin
      if (!rst && push_here) begin
        assert (COUNT_BITS'(outstanding_q + added) >= outstanding_q);
        assert (outstanding_q <= COUNT_BITS'(SELECT_LIMIT));
      end
    end
  end

  // Check that credits keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (lq_push_count <= carried_types_q[CARRY_STAGES-1]);
      assert (!(c4_kill && c5_valid));
      assert (early_q == (c5_valid ? 5'(RESERVE) : 5'd0) + 5'(carried_types_q[CARRY_STAGES-1]) + 5'(dequeued_q));
      assert (available <= CREDIT_BITS'(DEPTH));
      assert (used_q <= (POINTER_BITS + 1)'(DEPTH));
    end
  end

endmodule
