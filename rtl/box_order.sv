// Cull and pairwise order

module box_order (
  input  logic [5:0][15:0] entry,
  input  logic [5:0]       hit,
  input  logic [2:0]       late_below,
  input  logic [15:0]      tmin_key,
  input  logic [15:0]      tmax_key,
  output logic [5:0]       survive,
  output logic [14:0]      pair_first
);

  logic tmin_below;

  // Keep children that hit and start before tmax; children 3..5 come with their test done
  assign tmin_below = tmin_key <= tmax_key;

  always_comb begin
    for (int child = 0; child < 3; child++) begin
      survive[child] = hit[child] & tmin_below & (entry[child] <= tmax_key);
      survive[child+3] = hit[child+3] & tmin_below & late_below[child];
    end
  end

  // Order each pair, the lower index first on a tie
  always_comb begin
    int pair;
    pair = 0;
    for (int first = 0; first < 6; first++) begin
      for (int second = first + 1; second < 6; second++) begin
        pair_first[pair] = entry[first] <= entry[second];
        pair++;
      end
    end
  end

endmodule
