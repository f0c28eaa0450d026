// Node cache miss table

module cache_miss_table #(
  parameter int RAYS = 24,
  parameter int SLOT_BITS = $clog2(RAYS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [31:0]          lk_node,
  output logic [RAYS-1:0]      lk_match,
  input  logic [SLOT_BITS-1:0] lk_holder_entry,
  output logic                 lk_last_holder,

  input  logic                 allocate,
  output logic [SLOT_BITS-1:0] allocate_entry,
  input  logic [31:0]          c3_node,
  input  logic [RAYS-1:0]      join_match,
  input  logic [SLOT_BITS-1:0] holder_entry,

  input  logic                 update_allocate,
  input  logic                 update_victim,
  input  logic                 update_join,
  input  logic                 update_holder_hit,
  input  logic                 update_release,
  output logic [SLOT_BITS-1:0] update_entry,

  input  logic [RAYS-1:0]      fill_low,
  input  logic [RAYS-1:0]      fill_closing,

  output logic [RAYS-1:0]      entry_open,
  output logic [RAYS-1:0]      entry_low_done,
  output logic [RAYS-1:0]      entry_way,
  output logic [RAYS-1:0][31:0] entry_node,
  output logic                 idle
);

  localparam int COUNT_BITS = $clog2(RAYS + 1);

  logic [RAYS-1:0] entry_pinned;
  logic [RAYS-1:0][COUNT_BITS-1:0] count;
  logic [RAYS-1:0] free;

  // Pick the lowest free entry in C3 and write it in C4
  assign free = ~entry_open & ~entry_pinned;

  always_comb begin
    allocate_entry = '0;
    for (int e = RAYS - 1; e >= 0; e--) begin
      if (free[e]) begin
        allocate_entry = SLOT_BITS'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      update_entry <= allocate_entry;
    end
  end

  // Compare the C2 node with every open entry and with the entry written in C4
  logic same_node;

  assign same_node = update_allocate && c3_node == lk_node;

  for (genvar e = 0; e < RAYS; e++) begin : g_match
    assign lk_match[e] = (entry_open[e] && entry_node[e] == lk_node)
                         || (same_node && update_entry == SLOT_BITS'(e));
  end

  // Read the pin count of a holder, less a hit that C4 has still to count
  logic [COUNT_BITS-1:0] last_count;

  assign last_count = update_holder_hit && holder_entry == lk_holder_entry ? COUNT_BITS'(2) : COUNT_BITS'(1);
  assign lk_last_holder = count[lk_holder_entry] == last_count;

  assign idle = !(|entry_open);

  for (genvar e = 0; e < RAYS; e++) begin : g_entry
    logic                  open;
    logic                  pinned;
    logic                  low_done;
    logic [COUNT_BITS-1:0] waiters;
    logic [31:0]           node;
    logic                  way;
    logic                  is_holder;
    logic                  is_new;
    logic                  node_clock;

    assign is_holder = holder_entry == SLOT_BITS'(e);
    assign is_new = update_allocate && update_entry == SLOT_BITS'(e);

    // Track the entry from miss to pin release
    always_ff @(posedge clk) begin
      if (rst) begin
        open <= 1'b0;
        pinned <= 1'b0;
        low_done <= 1'b0;
        waiters <= '0;
      end else begin
        if (is_new) begin
          open <= 1'b1;
          low_done <= 1'b0;
          waiters <= COUNT_BITS'(1);
        end
        if (fill_low[e]) begin
          low_done <= 1'b1;
        end
        if (fill_closing[e]) begin
          open <= 1'b0;
          pinned <= 1'b1;
          low_done <= 1'b0;
        end
        if (update_join && join_match[e]) begin
          waiters <= waiters + COUNT_BITS'(1);
        end
        if (update_holder_hit && is_holder) begin
          waiters <= waiters - COUNT_BITS'(1);
        end
        if (update_release && is_holder) begin
          pinned <= 1'b0;
        end
      end
    end

    // Keep the node and way of the miss
    clock_gate #(.SIZE(3)) u_gate (
      .clk        (clk),
      .enable     (is_new),
      .test_enable(scan_en),
      .gated_clk  (node_clock)
    );

    always_ff @(posedge node_clock) begin
      node <= c3_node;
      way <= update_victim;
    end

    assign entry_open[e] = open;
    assign entry_pinned[e] = pinned;
    assign entry_low_done[e] = low_done;
    assign count[e] = waiters;
    assign entry_node[e] = node;
    assign entry_way[e] = way;
  end

  // Never allocate without a free entry
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!allocate || |free);
    end
  end

endmodule
