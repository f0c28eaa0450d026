// Plane add, base placed in the product window

module box_plane_frame (
  input  logic               base_sign,
  input  logic [7:0]         base_exponent,
  input  logic [7:0]         base_high,
  input  logic               base_increment,
  input  logic               base_zero,
  input  logic [15:0]        step,
  input  logic               round_up,
  output logic signed [29:0] window,
  output logic [15:0]        base_key,
  output logic [15:0]        near_key,
  output logic               use_base,
  output logic               use_near
);

  logic [8:0]         base_value;
  logic               infinite;
  logic [7:0]         key_exponent;
  logic [15:0]        base_bits;
  logic               step_sign;
  logic [7:0]         step_exponent;
  logic signed [9:0]  distance;
  logic [9:0]         amount;
  logic [4:0]         shift;
  logic               shift_all;
  logic [28:0]        extended;
  logic [28:0]        moved;
  logic [28:0]        lost_mask;
  logic               jam;
  logic [28:0]        magnitude;

  // Apply the BF16 rounding increment to the base
  assign base_value = {1'b0, base_high} + {8'd0, base_increment};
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
  assign distance = $signed({2'b00, base_exponent}) - $signed({2'b00, step_exponent});
  assign use_near = ~base_zero & (distance >= 10'sd17);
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
  assign amount = 10'sd17 - distance;
  assign shift_all = amount[9] ? 1'b0 : (amount >= 10'd29);
  assign shift = shift_all ? 5'd0 : amount[4:0];
  assign moved = shift_all ? 29'd0 : extended >> shift;
  assign lost_mask = shift_all ? {29{1'b1}} : ~({29{1'b1}} << (shift + 5'd1));
  assign jam = |(extended & lost_mask);
  assign magnitude = base_zero ? 29'd0 : {moved[28:1], jam};

  // Give the base the sign it has relative to the products
  assign window = (base_sign == step_sign) ? $signed({1'b0, magnitude}) : -$signed({1'b0, magnitude});

endmodule
