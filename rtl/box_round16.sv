// Directed rounding to BF16

module box_round16 (
  input  logic [31:0] value,
  output logic [15:0] down,
  output logic [15:0] up
);

  logic        sign;
  logic        zero;
  logic        inexact;
  logic [14:0] truncated;
  logic [14:0] bumped;

  // Read subnormals as zero
  assign sign = value[31];
  assign zero = value[30:23] == 8'd0;
  assign inexact = ~zero & (value[15:0] != 16'd0);
  assign truncated = zero ? 15'd0 : value[30:16];

  // Round the magnitude away from zero when inexact
  assign bumped = truncated + 15'(inexact);
  assign down = {sign, sign ? bumped : truncated};
  assign up = {sign, sign ? truncated : bumped};

endmodule
