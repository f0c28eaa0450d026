// Ray slot scheduler

module scheduler #(
  parameter int RAYS      = 24,
  parameter int SLOT_BITS = $clog2(RAYS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 odd,
  input  logic                 credit_ok,

  output logic                 issue_valid,
  output logic [SLOT_BITS-1:0] issue_slot,

  input  logic                 intake_valid,
  input  logic [SLOT_BITS-1:0] intake_slot,
  input  logic                 wb_valid,
  input  logic [SLOT_BITS-1:0] wb_slot,
  input  logic                 fin_valid,
  input  logic [SLOT_BITS-1:0] fin_slot,
  input  logic                 park_valid,
  input  logic [SLOT_BITS-1:0] park_slot,
  input  logic [RAYS-1:0]      wake,
  input  logic [RAYS-1:0]      leaves_zero,
  input  logic [RAYS-1:0]      leaves_over,
  input  logic                 free_valid,
  input  logic [SLOT_BITS-1:0] free_slot,

  output logic [RAYS-1:0]      slot_free,
  output logic [RAYS-1:0]      slot_retire,
  output logic                 tile_idle,
  output logic [5:0]           slots_in_use
);

  // Slot states, one-hot, FREE when no bit is set
  logic [RAYS-1:0] ready_q;
  logic [RAYS-1:0] eligible_q;
  logic [RAYS-1:0] busy_q;
  logic [RAYS-1:0] parked_q;
  logic [RAYS-1:0] drain_q;
  logic [RAYS-1:0] retire_q;

  // Keep the upper triangle of the age matrix only. Bit pair(i, j) with i < j is set when slot i entered before slot j.
  localparam int PAIRS = RAYS * (RAYS - 1) / 2;

  logic [PAIRS-1:0] older_q;

  function automatic int pair(input int i, input int j);
    pair = i * RAYS - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  function automatic logic [RAYS-1:0] decode(input logic valid, input logic [SLOT_BITS-1:0] slot);
    decode = '0;
    for (int i = 0; i < RAYS; i++) begin
      decode[i] = valid && (slot == SLOT_BITS'(i));
    end
  endfunction

  logic [RAYS-1:0] intake_hit;
  logic [RAYS-1:0] wb_hit;
  logic [RAYS-1:0] fin_hit;
  logic [RAYS-1:0] park_hit;
  logic [RAYS-1:0] free_hit;

  assign intake_hit = decode(intake_valid, intake_slot);
  assign wb_hit = decode(wb_valid, wb_slot);
  assign fin_hit = decode(fin_valid, fin_slot);
  assign park_hit = decode(park_valid, park_slot);
  assign free_hit = decode(free_valid, free_slot);

  // Select the oldest eligible slot on even cycles
  logic            select_allowed;
  logic [RAYS-1:0] eligible;
  logic [RAYS-1:0] grant;

  assign select_allowed = !odd && credit_ok && !rst;
  assign eligible = eligible_q;

  always_comb begin
    for (int i = 0; i < RAYS; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < RAYS; j++) begin
        if (j < i) begin
          blocked = blocked || (eligible[j] && older_q[pair(j, i)]);
        end else if (j > i) begin
          blocked = blocked || (eligible[j] && !older_q[pair(i, j)]);
        end
      end
      grant[i] = select_allowed && eligible[i] && !blocked;
    end
  end

  always_comb begin
    issue_slot = '0;
    for (int i = 0; i < RAYS; i++) begin
      issue_slot = issue_slot | ({SLOT_BITS{grant[i]}} & SLOT_BITS'(i));
    end
  end

  assign issue_valid = |grant;

  // Advance slot states
  logic [RAYS-1:0] wake_now;
  logic [RAYS-1:0] park_now;
  logic [RAYS-1:0] drain_done;

  // Let a wake win over a park that arrives in the same cycle. The park is registered after C3, and the cache can wake the slot in that cycle.
  assign wake_now = wake & (parked_q | (busy_q & park_hit));
  assign park_now = busy_q & park_hit & ~wake;
  assign drain_done = drain_q & leaves_zero;

  logic [RAYS-1:0] ready_next;

  assign ready_next = (ready_q & ~grant) | (slot_free & intake_hit) | (busy_q & wb_hit) | wake_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= '0;
      eligible_q <= '0;
      busy_q <= '0;
      parked_q <= '0;
      drain_q <= '0;
      retire_q <= '0;
    end else begin
      ready_q <= ready_next;
      eligible_q <= ready_next & ~leaves_over;
      busy_q <= (busy_q & ~(wb_hit | fin_hit | park_hit)) | grant;
      parked_q <= (parked_q & ~wake) | park_now;
      drain_q <= (drain_q & ~drain_done) | (busy_q & fin_hit);
      retire_q <= (retire_q & ~free_hit) | drain_done;
    end
  end

  assign slot_free = ~(ready_q | busy_q | parked_q | drain_q | retire_q);
  assign slot_retire = retire_q;
  assign tile_idle = &slot_free;

  // Put every intake last in the age order. The matrix has no reset because every pair is written when its younger slot enters.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RAYS; i++) begin
      for (int j = 0; j < RAYS; j++) begin
        if (j > i && intake_hit[j]) begin
          older_q[pair(i, j)] <= 1'b1;
        end else if (j > i && intake_hit[i]) begin
          older_q[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Count the slots in use
  logic [RAYS-1:0] in_use;
  logic [5:0]      in_use_count;

  assign in_use = ~slot_free;

  always_comb begin
    in_use_count = '0;
    for (int i = 0; i < RAYS; i++) begin
      in_use_count = in_use_count + 6'(in_use[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_in_use <= '0;
    end else begin
      slots_in_use <= in_use_count;
    end
  end

  // Check that every event finds its slot in the expected state
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((intake_hit & ~slot_free) == '0);
      assert ((wb_hit & ~busy_q) == '0);
      assert ((fin_hit & ~busy_q) == '0);
      assert ((park_hit & ~busy_q) == '0);
      assert ((wake & ~(parked_q | park_hit)) == '0);
      assert ((free_hit & ~retire_q) == '0);
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((eligible_q & ~ready_q) == '0);
    end
  end

endmodule
