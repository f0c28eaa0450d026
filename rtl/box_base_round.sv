// Base multiply, sum and rounding

module box_base_round (
  input  logic [47:0]        sum_row,
  input  logic [47:0]        carry_row,
  input  logic signed [10:0] exponent_sum,
  input  logic               sign,
  input  logic               product_zero,
  output logic [7:0]         high,
  output logic [7:0]         exponent,
  output logic               increment_down,
  output logic               increment_up,
  output logic               zero,
  output logic               overflow
);

  logic [47:0]        product;
  logic               top;
  logic [23:0]        significand;
  logic               round_bit;
  logic               sticky;
  logic               round_up;
  logic               carry_low;
  logic               carry_all;
  logic               low_nonzero;
  logic signed [10:0] unrounded_exponent;
  logic signed [10:0] rounded_exponent;
  logic               flush;

  // Add the two carry-save rows
  assign product = sum_row + carry_row;

  // Take 24 bits below the leading one
  assign top = product[47];
  assign significand = top ? product[47:24] : product[46:23];
  assign round_bit = top ? product[23] : product[22];
  assign sticky = top ? (product[22:0] != 23'd0) : (product[21:0] != 22'd0);

  // Round to FP32 nearest even, seen from the top eight bits
  assign round_up = round_bit & (sticky | significand[0]);
  assign carry_low = round_up & (&significand[15:0]);
  assign carry_all = carry_low & (&significand[23:16]);
  assign low_nonzero = ~carry_low & ((significand[15:0] != 16'd0) | round_up);

  assign unrounded_exponent = exponent_sum + $signed({10'd0, top});
  assign rounded_exponent = unrounded_exponent + $signed({10'd0, carry_all});
  assign flush = product_zero | (rounded_exponent <= 11'sd0);
  assign overflow = ~flush & (rounded_exponent >= 11'sd255);

  // Directed BF16 rounding as an increment of the top eight bits
  assign zero = flush;
  assign high = flush ? 8'd0 : significand[23:16];
  assign exponent = unrounded_exponent[7:0];
  assign increment_down = ~flush & (carry_low | (low_nonzero & sign));
  assign increment_up = ~flush & (carry_low | (low_nonzero & ~sign));

endmodule
