// Plane add, directed rounding

module box_plane_round (
  input  logic [28:0]        magnitude,
  input  logic               negative,
  input  logic               plane_zero,
  input  logic [15:0]        step,
  input  logic [15:0]        base_key,
  input  logic [15:0]        near_key,
  input  logic               use_base,
  input  logic               use_near,
  input  logic               round_up,
  input  logic               wide,
  input  logic               infinite,
  output logic [15:0]        key
);

  localparam logic [15:0] KEY_NEG_INF = 16'h007F;
  localparam logic [15:0] KEY_ZERO = 16'h8000;
  localparam logic [15:0] KEY_POS_INF = 16'hFF80;

  logic [4:0]         zeros;
  logic [28:0]        normalized;
  logic [28:0]        above;
  logic               inexact;
  logic               result_sign;
  logic               away;
  logic               bump;
  logic               carry;
  logic [6:0]         fraction;
  logic signed [10:0] unrounded_exponent;
  logic [7:0]         exponent_next;
  logic               tiny;
  logic               huge;
  logic [14:0]        rounded_bits;
  logic               rounded_nonzero;
  logic [15:0]        rounded_key;
  logic               rounded_positive;
  logic               rounded_negative;
  logic               early;
  logic [15:0]        early_key;
  logic               early_positive;
  logic               early_negative;
  logic [15:0]        early_final;
  logic [15:0]        late_final;

  // Take the sign of the exact sum
  assign result_sign = step[15] ^ negative;

  // Normalize so that bit 28 carries the leading one
  box_lzc #(.WIDTH(29), .COUNT_BITS(5)) u_lzc (
    .value(magnitude),
    .count(zeros)
  );

  // Shift by the high count bits first, because the leading-zero tree settles them first
  always_comb begin
    normalized = magnitude;
    for (int level = 4; level >= 0; level--) begin
      if (zeros[level]) begin
        normalized = normalized << (1 << level);
      end
    end
  end
  assign unrounded_exponent = $signed({3'b000, step[14:7]}) + 11'sd18 - $signed({6'd0, zeros});
  assign exponent_next = unrounded_exponent[7:0] + 8'd1;

  // Find the bits below the kept eight without waiting for the shift
  always_comb begin
    above = magnitude;
    for (int span = 1; span < 29; span = 2 * span) begin
      above = above | (above >> span);
    end
  end

  assign inexact = |(magnitude[20:0] & above[28:8]);

  // Round away from zero only in the direction of the mode
  assign away = round_up ? ~result_sign : result_sign;
  assign bump = inexact & away;
  assign carry = bump & (&normalized[27:21]);
  assign fraction = normalized[27:21] + {6'd0, bump};

  // Apply the tiny and overflow rules of directed rounding, with both exponents judged ahead
  assign tiny = unrounded_exponent <= 11'sd0;
  assign huge = carry ? (unrounded_exponent >= 11'sd254) : (unrounded_exponent >= 11'sd255);

  always_comb begin
    if (tiny) begin
      rounded_bits = {8'd1, 7'd0};
    end else if (huge) begin
      rounded_bits = away ? {8'hFF, 7'd0} : {8'hFE, 7'h7F};
    end else if (carry) begin
      rounded_bits = {exponent_next, 7'd0};
    end else begin
      rounded_bits = {unrounded_exponent[7:0], fraction};
    end
  end

  // Build the key from the sign, because a rounded zero is known from the flags
  assign rounded_nonzero = above[0] & ~(tiny & ~away);
  assign rounded_key = rounded_nonzero ? {~result_sign, rounded_bits ^ {15{result_sign}}} : KEY_ZERO;
  assign rounded_positive = rounded_nonzero & ~result_sign;
  assign rounded_negative = rounded_nonzero & result_sign;

  // Settle every case that does not need the rounded sum while the sum is rounded
  assign early = use_base | plane_zero | use_near;
  assign early_key = (use_base | plane_zero) ? base_key : near_key;
  assign early_positive = early_key > KEY_ZERO;
  assign early_negative = early_key < KEY_ZERO;

  // Turn an infinite or wide axis into an open interval or an empty one
  always_comb begin
    if (wide) begin
      early_final = round_up ? KEY_POS_INF : KEY_NEG_INF;
    end else if (infinite & round_up) begin
      early_final = early_negative ? KEY_NEG_INF : KEY_POS_INF;
    end else if (infinite) begin
      early_final = early_positive ? KEY_POS_INF : KEY_NEG_INF;
    end else begin
      early_final = early_key;
    end
  end

  always_comb begin
    if (infinite & round_up) begin
      late_final = rounded_negative ? KEY_NEG_INF : KEY_POS_INF;
    end else if (infinite) begin
      late_final = rounded_positive ? KEY_POS_INF : KEY_NEG_INF;
    end else begin
      late_final = rounded_key;
    end
  end

  assign key = (wide | early) ? early_final : late_final;

endmodule
