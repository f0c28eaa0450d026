// Plane add, base placed in the product window

module box_plane_frame (
  input  logic               base_sign,
  input  logic [7:0]         base_exponent,
  input  logic [8:0]         base_value,
  input  logic               base_zero,
  input  logic [4:0]         shift,
  input  logic               shift_all,
  input  logic               far,
  input  logic [15:0]        step,
  input  logic               round_up,
  output logic [28:0]        window,
  output logic               opposite,
  output logic [15:0]        base_key,
  output logic [15:0]        near_key,
  output logic               use_base,
  output logic               use_near
);

  logic        infinite;
  logic [7:0]  key_exponent;
  logic [15:0] base_bits;
  logic        step_sign;
  logic [7:0]  step_exponent;
  logic [28:0] extended;
  logic [28:0] moved;
  logic [8:0]  lost_mask;
  logic        jam;

  // Take the base after its BF16 rounding increment
  assign infinite = ~base_zero & (base_exponent == 8'd254) & base_value[8];
  assign key_exponent = base_exponent + {7'd0, base_value[8]};
  assign base_bits = base_zero ? 16'h0000 : {base_sign, key_exponent, base_value[8] ? 7'd0 : base_value[6:0]};

  box_key u_base_key (
    .value(base_bits),
    .key  (base_key)
  );

  // A base far above the products moves by at most one step
  assign step_sign = step[15];
  assign step_exponent = step[14:7];
  assign use_near = ~base_zero & far;
  assign use_base = infinite | (step_exponent == 8'd0);

  always_comb begin
    near_key = base_key;
    if (round_up & ~step_sign) begin
      near_key = base_key + 16'd1;
    end else if (~round_up & step_sign) begin
      near_key = base_key - 16'd1;
    end
  end

  // Place the base so that product bit 0 lands on window bit 3, jamming bits below bit 1
  assign extended = {base_value, 20'd0};
  assign moved = shift_all ? 29'd0 : extended >> shift;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      lost_mask[bit_index] = shift_all | (5'(bit_index + 20) <= shift);
    end
  end

  assign jam = |(base_value & lost_mask);
  assign window = base_zero ? 29'd0 : {moved[28:1], jam};
  assign opposite = base_sign != step_sign;

endmodule
