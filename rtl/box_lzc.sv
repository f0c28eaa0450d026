// Leading-zero count

module box_lzc #(
  parameter int WIDTH = 32,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0] padded;

  // Pad the low end with ones so a zero value still counts WIDTH
  generate
    if (SPAN > WIDTH) begin : g_pad
      assign padded = {value, {(SPAN - WIDTH){1'b1}}};
    end else begin : g_exact
      assign padded = value;
    end
  endgenerate

  // Merge pairs of halves, high half first
  generate
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      logic              found [SPAN >> level];
      logic [LEVELS-1:0] zeros [SPAN >> level];

      if (level == 0) begin : g_leaf
        for (genvar node = 0; node < SPAN; node++) begin : g_node
          assign found[node] = padded[node];
          assign zeros[node] = '0;
        end
      end else begin : g_merge
        for (genvar node = 0; node < (SPAN >> level); node++) begin : g_node
          logic high_found;
          logic low_found;
          logic [LEVELS-1:0] high_zeros;
          logic [LEVELS-1:0] low_zeros;

          assign high_found = g_level[level-1].found[2*node+1];
          assign low_found = g_level[level-1].found[2*node];
          assign high_zeros = g_level[level-1].zeros[2*node+1];
          assign low_zeros = g_level[level-1].zeros[2*node];
          assign found[node] = high_found | low_found;

          always_comb begin
            zeros[node] = high_found ? high_zeros : low_zeros;
            zeros[node][level-1] = ~high_found;
          end
        end
      end
    end
  endgenerate

  assign count = g_level[LEVELS].found[0] ? COUNT_BITS'(g_level[LEVELS].zeros[0]) : COUNT_BITS'(WIDTH);

endmodule
