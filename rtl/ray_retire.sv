// Ray retire

module ray_retire #(
  parameter int RAYS      = 24,
  parameter int SLOT_BITS = $clog2(RAYS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 odd,

  input  logic [RAYS-1:0]      slot_retire,
  input  logic                 intake_write,

  output logic                 read_valid,
  output logic [SLOT_BITS-1:0] read_slot,
  input  logic [23:0]          read_id,

  output logic                 free_valid,
  output logic [SLOT_BITS-1:0] free_slot,

  output logic                 ray_done_valid,
  input  logic                 ray_done_ready,
  output logic [23:0]          ray_done_id,

  output logic                 ev_ray_done
);

  logic        spare_valid_q;
  logic [23:0] spare_id_q;
  logic        pending_q;

  // Pick the next RETIRE slot after the one read last, on even cycles, so that the odd-cycle read starts from
  // a register. A slot leaves RETIRE only through its read, so the choice still holds in the next cycle. The
  // slot read in the odd cycle before is freed only at the end of this one, so it is left out.
  logic [RAYS-1:0]      candidates;
  logic [RAYS-1:0]      after_last_q;
  logic [RAYS-1:0]      later;
  logic [SLOT_BITS-1:0] first_later;
  logic [SLOT_BITS-1:0] first_any;
  logic                 choice_valid_q;
  logic [SLOT_BITS-1:0] choice_q;

  always_comb begin
    for (int i = 0; i < RAYS; i++) begin
      candidates[i] = slot_retire[i] && !(pending_q && free_slot == SLOT_BITS'(i));
    end
  end

  assign later = candidates & after_last_q;

  always_comb begin
    first_later = '0;
    first_any = '0;
    for (int i = RAYS - 1; i >= 0; i--) begin
      if (later[i]) begin
        first_later = SLOT_BITS'(i);
      end
      if (candidates[i]) begin
        first_any = SLOT_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choice_valid_q <= 1'b0;
    end else if (!odd) begin
      choice_valid_q <= candidates != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!odd) begin
      choice_q <= (later != '0) ? first_later : first_any;
    end
  end

  // Read the ID on an odd cycle left free by intake, only with queue room for it
  logic room;

  assign room = !(ray_done_valid && spare_valid_q);
  assign read_valid = odd && choice_valid_q && !intake_write && room;
  assign read_slot = choice_q;

  // Start the next search after the slot read
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last_q <= '1;
    end else if (read_valid) begin
      for (int i = 0; i < RAYS; i++) begin
        after_last_q[i] <= i > int'(read_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      free_slot <= read_slot;
    end
  end

  // Free the slot when its ID enters the queue
  assign free_valid = pending_q;

  // Queue the ID, the output register being its head
  logic pop;
  logic push;

  assign pop = ray_done_valid && ray_done_ready;
  assign push = pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ray_done_valid <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (!ray_done_valid || pop) begin
      ray_done_valid <= spare_valid_q || push;
      spare_valid_q <= spare_valid_q && push;
    end else begin
      spare_valid_q <= spare_valid_q || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!ray_done_valid || pop) begin
      if (spare_valid_q) begin
        ray_done_id <= spare_id_q;
      end else if (push) begin
        ray_done_id <= read_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && (spare_valid_q || (ray_done_valid && !pop))) begin
      spare_id_q <= read_id;
    end
  end

  // Count the handshake a cycle late to keep ray_done_ready off the counter
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_ray_done <= 1'b0;
    end else begin
      ev_ray_done <= pop;
    end
  end

  // Check that no ID arrives at a full queue and that every read finds its slot in RETIRE
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && ray_done_valid && spare_valid_q && !pop));
      assert (!read_valid || slot_retire[read_slot]);
    end
  end

endmodule
