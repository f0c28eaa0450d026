// Plane add, plane times step

module box_plane_product (
  input  logic [7:0]  plane,
  input  logic [15:0] step,
  output logic [15:0] product,
  output logic        plane_zero
);

  logic [7:0]       significand;
  logic [7:0][15:0] rows;
  logic [15:0]      sum_row;
  logic [15:0]      carry_row;

  // One row for each plane bit
  assign significand = {1'b1, step[6:0]};

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      rows[bit_index] = plane[bit_index] ? 16'(significand) << bit_index : 16'd0;
    end
  end

  box_compress #(.ROWS(8), .WIDTH(16)) u_compress (
    .rows (rows),
    .sum  (sum_row),
    .carry(carry_row)
  );

  assign product = sum_row + carry_row;
  assign plane_zero = plane == 8'd0;

endmodule
