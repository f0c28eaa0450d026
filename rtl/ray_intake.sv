// Ray intake

module ray_intake #(
  parameter int RAYS      = 24,
  parameter int SLOT_BITS = $clog2(RAYS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 odd,
  input  logic                 accept_enable,

  input  logic                 ray_in_valid,
  output logic                 ray_in_ready,
  input  logic [287:0]         ray_in_data,

  input  logic [RAYS-1:0]      slot_free,

  output logic                 write_valid,
  output logic [SLOT_BITS-1:0] write_slot,
  output logic [255:0]         write_data,
  output logic [31:0]          write_tmax,

  output logic                 busy,
  output logic                 ev_bad_ray
);

  logic         held_q;
  logic [287:0] ray_q;

  // Load the port register whenever it is offered, so that ray_in_valid drives only held_q
  logic accept;

  assign accept = ray_in_valid && ray_in_ready;

  always_ff @(posedge clk) begin
    if (ray_in_ready) begin
      ray_q <= ray_in_data;
    end
  end

  // Check the slot chosen by dispatch
  logic [7:0] slot_field;
  logic       slot_in_range;
  logic       slot_ok;
  logic       commit;

  assign slot_field = ray_q[255:248];
  assign slot_in_range = slot_field < 8'(RAYS);
  assign slot_ok = slot_in_range && slot_free[slot_field[SLOT_BITS-1:0]];
  assign commit = held_q && odd;

  assign write_valid = commit && slot_ok;
  assign write_slot = slot_field[SLOT_BITS-1:0];
  assign write_data = ray_q[255:0];
  assign write_tmax = ray_q[287:256];

  // Hold the ray until its odd cycle
  logic held_next;

  assign held_next = accept || (held_q && !commit);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 1'b0;
    end else begin
      held_q <= held_next;
    end
  end

  // Offer the register again when it is empty or written in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ray_in_ready <= 1'b0;
    end else begin
      ray_in_ready <= accept_enable && (!held_next || !odd);
    end
  end

  assign busy = held_q;

  // Count a dropped ray a cycle late to keep the slot check off the counter
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_bad_ray <= 1'b0;
    end else begin
      ev_bad_ray <= commit && !slot_ok;
    end
  end

endmodule
