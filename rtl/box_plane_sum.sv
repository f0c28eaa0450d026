// Plane add, magnitude and sign of the sum

module box_plane_sum (
  input  logic [28:0] window,
  input  logic        opposite,
  input  logic [15:0] product,
  output logic [28:0] magnitude,
  output logic        negative
);

  logic [29:0] scaled;
  logic [29:0] forward;
  logic [29:0] backward;

  // Product bit 0 sits on window bit 3
  assign scaled = {11'd0, product, 3'b000};

  // Form both differences at once so that no negate follows the add
  assign forward = opposite ? scaled - {1'b0, window} : scaled + {1'b0, window};
  assign backward = {1'b0, window} - scaled;

  assign negative = opposite & forward[29];
  assign magnitude = negative ? backward[28:0] : forward[28:0];

endmodule
