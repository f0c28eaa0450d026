// Offset subtract, alignment

module box_offset_align (
  input  logic [31:0] point,
  input  logic [31:0] origin,
  output logic [23:0] big_significand,
  output logic [25:0] small_aligned,
  output logic        small_sticky,
  output logic [7:0]  exponent,
  output logic        sign,
  output logic        subtract,
  output logic        infinite
);

  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        swap;
  logic [1:0][7:0]  shift;
  logic [1:0][23:0] candidate;
  logic [1:0][25:0] aligned;
  logic [1:0]       lost;

  // Decode p and -o with subnormals read as zero
  assign a_sign = point[31];
  assign b_sign = ~origin[31];
  assign a_exponent = point[30:23];
  assign b_exponent = origin[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_magnitude = a_zero ? 31'd0 : point[30:0];
  assign b_magnitude = b_zero ? 31'd0 : origin[30:0];
  assign a_significand = a_zero ? 24'd0 : {1'b1, point[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, origin[22:0]};
  assign infinite = (a_exponent == 8'hFF) | (b_exponent == 8'hFF);

  // Put the larger magnitude first
  assign swap = b_magnitude > a_magnitude;
  assign big_significand = swap ? b_significand : a_significand;
  assign exponent = swap ? b_exponent : a_exponent;
  assign sign = swap ? b_sign : a_sign;
  assign subtract = a_sign ^ b_sign;

  // Align both operands against each other while the larger one is found
  assign shift[0] = a_exponent - b_exponent;
  assign shift[1] = b_exponent - a_exponent;
  assign candidate[0] = b_significand;
  assign candidate[1] = a_significand;

  generate
    for (genvar order = 0; order < 2; order++) begin : g_order
      logic [25:0] extended;
      logic [25:0] lost_mask;

      assign extended = {candidate[order], 2'b00};
      assign aligned[order] = (shift[order] >= 8'd26) ? 26'd0 : extended >> shift[order];
      assign lost_mask = (shift[order] >= 8'd26) ? {26{1'b1}} : ~({26{1'b1}} << shift[order]);
      assign lost[order] = |(extended & lost_mask);
    end
  endgenerate

  // Keep the smaller operand and its sticky bit
  assign small_aligned = aligned[swap];
  assign small_sticky = lost[swap];

endmodule
