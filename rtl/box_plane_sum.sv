// Plane add, product and sum

module box_plane_sum (
  input  logic [7:0]         plane,
  input  logic [15:0]        step,
  input  logic signed [29:0] window,
  output logic signed [29:0] sum,
  output logic               plane_zero
);

  logic [7:0]       significand;
  logic [8:0][29:0] rows;
  logic [29:0]      sum_row;
  logic [29:0]      carry_row;

  // One row for each plane bit, product bit 0 on window bit 3
  assign significand = {1'b1, step[6:0]};

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      rows[bit_index] = plane[bit_index] ? 30'({significand, 3'b000}) << bit_index : 30'd0;
    end
    rows[8] = window;
  end

  box_compress #(.ROWS(9), .WIDTH(30)) u_compress (
    .rows (rows),
    .sum  (sum_row),
    .carry(carry_row)
  );

  assign sum = $signed(sum_row + carry_row);
  assign plane_zero = plane == 8'd0;

endmodule
