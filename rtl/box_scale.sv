// Scale of an axis

module box_scale (
  input  logic [31:0] invdir,
  input  logic [7:0]  exponent,
  output logic        infinite,
  output logic [31:0] scaled,
  output logic        overflow
);

  logic              sign;
  logic [7:0]        source_exponent;
  logic [22:0]       fraction;
  logic signed [9:0] total;

  // Use 1.0 on an axis whose inverse direction is infinite
  assign infinite = invdir[30:23] == 8'hFF;
  assign sign = infinite ? 1'b0 : invdir[31];
  assign source_exponent = infinite ? 8'd127 : invdir[30:23];
  assign fraction = infinite ? 23'd0 : invdir[22:0];

  // Add the exponents and saturate
  assign total = $signed({2'b00, source_exponent}) + $signed({2'b00, exponent}) - 10'sd127;

  always_comb begin
    overflow = 1'b0;
    if (source_exponent == 8'd0) begin
      scaled = {sign, 31'd0};
    end else if (total >= 10'sd255) begin
      scaled = {sign, 8'hFF, 23'd0};
      overflow = 1'b1;
    end else if (total <= 10'sd0) begin
      scaled = {sign, 8'd1, 23'd0};
    end else begin
      scaled = {sign, total[7:0], fraction};
    end
  end

endmodule
