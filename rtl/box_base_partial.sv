// Base multiply, carry-save rows

module box_base_partial (
  input  logic [23:0]        offset_significand,
  input  logic               offset_round_up,
  input  logic signed [10:0] offset_exponent,
  input  logic               offset_sign,
  input  logic               offset_zero,
  input  logic [31:0]        factor,
  output logic [47:0]        sum_row,
  output logic [47:0]        carry_row,
  output logic signed [10:0] exponent,
  output logic               sign,
  output logic               zero,
  output logic               overflow
);

  logic [7:0]         d_exponent;
  logic [23:0]        d_significand;
  logic [24:0][47:0]  rows;
  logic               all_ones;
  logic signed [10:0] rounded_exponent;
  logic               offset_flush;

  // Flush a tiny offset and flag an overflowing one, both after its rounding increment
  assign all_ones = &offset_significand;
  assign rounded_exponent = offset_exponent + $signed({10'd0, offset_round_up & all_ones});
  assign offset_flush = offset_zero | (rounded_exponent <= 11'sd0);
  assign overflow = ~offset_zero & (rounded_exponent >= 11'sd255);

  // The factor is the inverse direction, or 1.0 on an infinite axis
  assign d_exponent = factor[30:23];
  assign d_significand = {1'b1, factor[22:0]};
  assign sign = offset_sign ^ factor[31];
  assign zero = offset_flush | (d_exponent == 8'd0);

  // One row for each offset bit, plus the rounding increment of the offset as one more d
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      rows[bit_index] = offset_significand[bit_index] ? 48'(d_significand) << bit_index : 48'd0;
    end
    rows[24] = offset_round_up ? 48'(d_significand) : 48'd0;
  end

  box_compress #(.ROWS(25), .WIDTH(48)) u_compress (
    .rows (rows),
    .sum  (sum_row),
    .carry(carry_row)
  );

  assign exponent = offset_exponent + $signed({3'b000, d_exponent}) - 11'sd127;

endmodule
