// Offset subtract, add and normalize

module box_offset_normalize (
  input  logic [23:0]        big_significand,
  input  logic [25:0]        small_aligned,
  input  logic               small_sticky,
  input  logic [7:0]         big_exponent,
  input  logic               subtract,
  output logic [23:0]        significand,
  output logic               round_up,
  output logic signed [10:0] exponent,
  output logic               zero
);

  logic [27:0]        x;
  logic [27:0]        y;
  logic [27:0]        sum;
  logic               carry;
  logic [4:0]         zeros;
  logic [26:0]        shifted;
  logic               round_bit;
  logic               sticky;

  // Add or subtract the aligned significands
  assign x = {1'b0, big_significand, 3'b000};
  assign y = {1'b0, small_aligned, small_sticky};
  assign sum = subtract ? x - y : x + y;
  assign carry = sum[27];

  // Normalize left after a subtract, right after a carry
  box_lzc #(.WIDTH(27), .COUNT_BITS(5)) u_lzc (
    .value(sum[26:0]),
    .count(zeros)
  );

  // Shift by the high count bits first, because the leading-zero tree settles them first
  always_comb begin
    shifted = sum[26:0];
    for (int level = 4; level >= 0; level--) begin
      if (zeros[level]) begin
        shifted = shifted << (1 << level);
      end
    end
  end

  always_comb begin
    if (carry) begin
      significand = sum[27:4];
      round_bit = sum[3];
      sticky = |sum[2:0];
    end else begin
      significand = shifted[26:3];
      round_bit = shifted[2];
      sticky = |shifted[1:0];
    end
  end

  // A carry already fixes the position, so the zero count is not used then
  assign exponent = carry ? $signed({3'b000, big_exponent}) + 11'sd1 : $signed({3'b000, big_exponent}) - $signed({6'd0, zeros});

  // Round to nearest even; the increment itself and the flush and overflow checks follow in the multiplier stage
  assign round_up = round_bit & (sticky | significand[0]);
  assign zero = sum == 28'd0;

endmodule
