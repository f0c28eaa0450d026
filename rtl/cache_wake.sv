// Node cache wake logic

module cache_wake #(
  parameter int RAYS = 24,
  parameter int SLOT_BITS = $clog2(RAYS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [SLOT_BITS-1:0] lk_slot,
  output logic                 lk_holder,
  output logic [SLOT_BITS-1:0] lk_holder_entry,

  input  logic [SLOT_BITS-1:0] c3_slot,
  input  logic [6:0]           c3_set,
  input  logic                 allocate,
  input  logic [SLOT_BITS-1:0] allocate_entry,
  input  logic                 join_entry,
  input  logic [RAYS-1:0]      join_match,
  input  logic                 park_set,
  input  logic                 holder_hit,
  input  logic                 release_pin,

  input  logic                 fill_complete,
  input  logic [SLOT_BITS-1:0] fill_entry,
  input  logic [6:0]           fill_set,

  output logic [RAYS-1:0]      wake
);

  logic [RAYS-1:0]                holding;
  logic [RAYS-1:0][SLOT_BITS-1:0] entry_of;

  // Read the holder state of the C2 slot
  assign lk_holder = holding[lk_slot];
  assign lk_holder_entry = entry_of[lk_slot];

  // Encode the entry a parking ray waits on from signals that do not wait for the tag compare
  logic [SLOT_BITS-1:0] join_index;
  logic [SLOT_BITS-1:0] park_entry;

  always_comb begin
    join_index = '0;
    for (int e = 0; e < RAYS; e++) begin
      join_index = join_index | (SLOT_BITS'(e) & {SLOT_BITS{join_match[e]}});
    end
  end

  assign park_entry = |join_match ? join_index : allocate_entry;

  // Register set events and apply them in the next cycle
  logic       fill_event;
  logic [6:0] fill_event_set;
  logic       release_event;
  logic [6:0] release_event_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_event <= 1'b0;
      release_event <= 1'b0;
    end else begin
      fill_event <= fill_complete;
      release_event <= release_pin;
    end
  end

  always_ff @(posedge clk) begin
    fill_event_set <= fill_set;
    release_event_set <= c3_set;
  end

  for (genvar s = 0; s < RAYS; s++) begin : g_slot
    logic                 at_c3;
    logic                 park;
    logic                 entry_wake;
    logic                 set_wake;
    logic                 waiting_bit;
    logic                 holding_bit;
    logic                 set_waiting_bit;
    logic [SLOT_BITS-1:0] entry_bits;
    logic [6:0]           set_bits;
    logic                 park_clock;

    assign at_c3 = c3_slot == SLOT_BITS'(s);
    assign park = at_c3 && (allocate || join_entry || park_set);

    // Wake entry waiters with the closing beat, set waiters a cycle after an event
    assign entry_wake = waiting_bit && fill_complete && entry_bits == fill_entry;
    assign set_wake = set_waiting_bit
                      && ((fill_event && set_bits == fill_event_set)
                          || (release_event && set_bits == release_event_set));

    always_ff @(posedge clk) begin
      if (rst) begin
        waiting_bit <= 1'b0;
        holding_bit <= 1'b0;
        set_waiting_bit <= 1'b0;
      end else begin
        if (at_c3 && (allocate || join_entry)) begin
          waiting_bit <= 1'b1;
        end
        if (at_c3 && park_set) begin
          set_waiting_bit <= 1'b1;
        end
        if (entry_wake) begin
          waiting_bit <= 1'b0;
          holding_bit <= 1'b1;
        end
        if (at_c3 && holder_hit) begin
          holding_bit <= 1'b0;
        end
        if (set_wake) begin
          set_waiting_bit <= 1'b0;
        end
      end
    end

    // Keep what the slot waits on
    clock_gate #(.SIZE(2)) u_gate (
      .clk        (clk),
      .enable     (park),
      .test_enable(scan_en),
      .gated_clk  (park_clock)
    );

    always_ff @(posedge park_clock) begin
      entry_bits <= park_entry;
      set_bits <= c3_set;
    end

    assign holding[s] = holding_bit;
    assign entry_of[s] = entry_bits;
    assign wake[s] = entry_wake || set_wake;
  end

endmodule
