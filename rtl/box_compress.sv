// Carry-save reduction of rows to two

module box_compress #(
  parameter int ROWS = 9,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after each level of full adders
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // Replace every three rows by a sum row and a carry row
  generate
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(level);
      logic [WIDTH-1:0] row [COUNT];

      if (level == 0) begin : g_input
        for (genvar index = 0; index < COUNT; index++) begin : g_row
          assign row[index] = rows[index];
        end
      end else begin : g_reduce
        localparam int PREVIOUS = rows_after(level - 1);
        localparam int GROUPS = PREVIOUS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [WIDTH-1:0] a;
          logic [WIDTH-1:0] b;
          logic [WIDTH-1:0] c;

          assign a = g_level[level-1].row[3*group];
          assign b = g_level[level-1].row[3*group+1];
          assign c = g_level[level-1].row[3*group+2];
          assign row[2*group] = a ^ b ^ c;
          assign row[2*group+1] = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0])), 1'b0};
        end

        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
          assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
        end
      end
    end
  endgenerate

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
