// Ray state register file

module ray_state_file #(
  parameter int RAYS      = 24,
  parameter int SLOT_BITS = $clog2(RAYS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 intake_valid,
  input  logic [SLOT_BITS-1:0] intake_slot,
  input  logic [31:0]          intake_node,
  input  logic [31:0]          intake_tmax,

  input  logic                 wb_valid,
  input  logic [SLOT_BITS-1:0] wb_slot,
  input  logic [31:0]          wb_node,

  input  logic [RAYS-1:0]      result_hits,
  input  logic [31:0]          result_tmax,

  input  logic [SLOT_BITS-1:0] issue_slot,
  output logic [31:0]          issue_node,

  input  logic [SLOT_BITS-1:0] cull_slot,
  output logic [31:0]          cull_tmax,

  input  logic [SLOT_BITS-1:0] leaf_slot,
  output logic [31:0]          leaf_tmax
);

  logic [31:0] node_q [RAYS];
  logic [31:0] tmax_q [RAYS];

  // Compare two FP32 values in IEEE order, with -0 equal to +0. The magnitudes are compared a byte at a time
  // and the bytes then combined, which keeps the compare shallow.
  function automatic logic fp32_less(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] a_magnitude;
    logic [31:0] b_magnitude;
    logic [3:0]  byte_less;
    logic [3:0]  byte_equal;
    logic        both_zero;
    logic        magnitude_less;
    logic        magnitude_equal;
    a_magnitude = {1'b0, a[30:0]};
    b_magnitude = {1'b0, b[30:0]};
    for (int index = 0; index < 4; index++) begin
      byte_less[index] = a_magnitude[8 * index +: 8] < b_magnitude[8 * index +: 8];
      byte_equal[index] = a_magnitude[8 * index +: 8] == b_magnitude[8 * index +: 8];
    end
    magnitude_less = byte_less[3] ||
                     (byte_equal[3] && byte_less[2]) ||
                     (byte_equal[3] && byte_equal[2] && byte_less[1]) ||
                     (byte_equal[3] && byte_equal[2] && byte_equal[1] && byte_less[0]);
    magnitude_equal = &byte_equal;
    both_zero = (a_magnitude | b_magnitude) == 32'd0;
    if (a[31] != b[31]) begin
      fp32_less = a[31] && !both_zero;
    end else if (a[31]) begin
      fp32_less = !magnitude_less && !magnitude_equal;
    end else begin
      fp32_less = magnitude_less;
    end
  endfunction

  // Decide each leaf result one cycle before its write. The decided value waits in a register for that
  // cycle, so the compare has a whole cycle and the clock-gate enable comes from a flop. A later result for
  // the same slot compares against the waiting value, and the reads take the waiting value meanwhile.
  logic [RAYS-1:0] lower;
  logic [RAYS-1:0] waiting_q;
  logic [31:0]     waiting_tmax_q;
  logic            below_waiting;
  logic            waiting_clock;

  assign below_waiting = fp32_less(result_tmax, waiting_tmax_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= '0;
    end else begin
      waiting_q <= lower;
    end
  end

  clock_gate #(.SIZE(5)) u_waiting_gate (
    .clk        (clk),
    .enable     (result_hits != '0),
    .test_enable(scan_en),
    .gated_clk  (waiting_clock)
  );

  always_ff @(posedge waiting_clock) begin
    waiting_tmax_q <= result_tmax;
  end

  // Read ports
  assign issue_node = node_q[issue_slot];
  assign cull_tmax = waiting_q[cull_slot] ? waiting_tmax_q : tmax_q[cull_slot];
  assign leaf_tmax = waiting_q[leaf_slot] ? waiting_tmax_q : tmax_q[leaf_slot];

  // Slot fields on their own clock gates
  for (genvar slot = 0; slot < RAYS; slot++) begin : g_slot
    logic        intake_here;
    logic        wb_here;
    logic        node_clock;
    logic        tmax_clock;
    logic [31:0] node_field;
    logic [31:0] tmax_field;

    assign intake_here = intake_valid && (intake_slot == SLOT_BITS'(slot));
    assign wb_here = wb_valid && (wb_slot == SLOT_BITS'(slot));

    // Compare beside every slot to keep the result slot off the compare path
    assign lower[slot] = result_hits[slot] && (waiting_q[slot] ? below_waiting : fp32_less(result_tmax, tmax_field));

    clock_gate #(.SIZE(5)) u_node_gate (
      .clk        (clk),
      .enable     (intake_here || wb_here),
      .test_enable(scan_en),
      .gated_clk  (node_clock)
    );

    clock_gate #(.SIZE(5)) u_tmax_gate (
      .clk        (clk),
      .enable     (intake_here || waiting_q[slot]),
      .test_enable(scan_en),
      .gated_clk  (tmax_clock)
    );

    // Steer data by the writeback match and the waiting flag. Intake never shares a slot with them.
    always_ff @(posedge node_clock) begin
      node_field <= wb_here ? wb_node : intake_node;
    end

    always_ff @(posedge tmax_clock) begin
      tmax_field <= waiting_q[slot] ? waiting_tmax_q : intake_tmax;
    end

    assign node_q[slot] = node_field;
    assign tmax_q[slot] = tmax_field;
  end

  // Intake writes only free slots, so it never shares a slot with another port
  always_ff @(posedge clk) begin
    if (intake_valid) begin
      assert (!(wb_valid && wb_slot == intake_slot));
      assert (!result_hits[intake_slot]);
      assert (!waiting_q[intake_slot]);
    end
  end

endmodule
