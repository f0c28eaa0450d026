// Slab test of one child

module box_slab (
  input  logic [2:0][15:0] entry_plane,
  input  logic [2:0][15:0] exit_plane,
  input  logic [7:0]       child_type,
  input  logic [15:0]      tmin_key,
  input  logic [15:0]      limit_key,
  output logic [15:0]      entry,
  output logic             entry_below,
  output logic             hit
);

  logic [2:0][2:0] entry_before_exit;
  logic [2:0]      tmin_before_exit;
  logic            y_over_x;
  logic            z_over_x;
  logic            z_over_y;

  // Compare every entry and tmin with every exit at once
  always_comb begin
    for (int exit_axis = 0; exit_axis < 3; exit_axis++) begin
      tmin_before_exit[exit_axis] = tmin_key <= exit_plane[exit_axis];
      for (int entry_axis = 0; entry_axis < 3; entry_axis++) begin
        entry_before_exit[entry_axis][exit_axis] = entry_plane[entry_axis] <= exit_plane[exit_axis];
      end
    end
  end

  assign hit = (child_type != 8'h00) & (&entry_before_exit) & (&tmin_before_exit);

  // Compare every entry with the limit too, so that E need not be waited for
  assign entry_below = (entry_plane[0] <= limit_key) & (entry_plane[1] <= limit_key) & (entry_plane[2] <= limit_key);

  // Take the latest entry
  assign y_over_x = entry_plane[1] > entry_plane[0];
  assign z_over_x = entry_plane[2] > entry_plane[0];
  assign z_over_y = entry_plane[2] > entry_plane[1];

  always_comb begin
    if (z_over_x & z_over_y) begin
      entry = entry_plane[2];
    end else if (y_over_x) begin
      entry = entry_plane[1];
    end else begin
      entry = entry_plane[0];
    end
  end

endmodule
