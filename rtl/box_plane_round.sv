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
  logic [8:0]         bumped;
  logic signed [10:0] unrounded_exponent;
  logic signed [10:0] final_exponent;
  logic [6:0]         fraction;
  logic               tiny;
  logic               huge;
  logic [14:0]        rounded_bits;
  logic               rounded_nonzero;
  logic [15:0]        rounded_key;
  logic               rounded_positive;
  logic               rounded_negative;
  logic [15:0]        plane_key;
  logic               plane_positive;
  logic               plane_negative;

  // Take the sign of the exact sum
  assign result_sign = step[15] ^ negative;

  // Normalize so that bit 28 carries the leading one
  box_lzc #(.WIDTH(29), .COUNT_BITS(5)) u_lzc (
    .value(magnitude),
    .count(zeros)
  );

  assign normalized = magnitude << zeros;
  assign unrounded_exponent = $signed({3'b000, step[14:7]}) + 11'sd18 - $signed({6'd0, zeros});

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
  assign bumped = {1'b0, normalized[28:21]} + {8'd0, inexact & away};
  assign final_exponent = unrounded_exponent + $signed({10'd0, bumped[8]});
  assign fraction = bumped[8] ? 7'd0 : bumped[6:0];

  // Apply the tiny and overflow rules of directed rounding
  assign tiny = unrounded_exponent <= 11'sd0;
  assign huge = final_exponent >= 11'sd255;

  always_comb begin
    if (tiny) begin
      rounded_bits = {8'd1, 7'd0};
    end else if (huge) begin
      rounded_bits = away ? {8'hFF, 7'd0} : {8'hFE, 7'h7F};
    end else begin
      rounded_bits = {final_exponent[7:0], fraction};
    end
  end

  // Build the key from the sign, because a rounded zero is known from the flags
  assign rounded_nonzero = above[0] & ~(tiny & ~away);
  assign rounded_key = rounded_nonzero ? {~result_sign, rounded_bits ^ {15{result_sign}}} : KEY_ZERO;
  assign rounded_positive = rounded_nonzero & ~result_sign;
  assign rounded_negative = rounded_nonzero & result_sign;

  // Pick the base, the base moved by one step, or the rounded sum
  always_comb begin
    if (use_base | plane_zero) begin
      plane_key = base_key;
      plane_positive = base_key > KEY_ZERO;
      plane_negative = base_key < KEY_ZERO;
    end else if (use_near) begin
      plane_key = near_key;
      plane_positive = near_key > KEY_ZERO;
      plane_negative = near_key < KEY_ZERO;
    end else begin
      plane_key = rounded_key;
      plane_positive = rounded_positive;
      plane_negative = rounded_negative;
    end
  end

  // Turn an infinite or wide axis into an open interval or an empty one
  always_comb begin
    if (wide) begin
      key = round_up ? KEY_POS_INF : KEY_NEG_INF;
    end else if (infinite & round_up) begin
      key = plane_negative ? KEY_NEG_INF : KEY_POS_INF;
    end else if (infinite) begin
      key = plane_positive ? KEY_POS_INF : KEY_NEG_INF;
    end else begin
      key = plane_key;
    end
  end

endmodule
