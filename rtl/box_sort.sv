// Rank and split of the survivors

module box_sort (
  input  logic [5:0]      survive,
  input  logic [5:0]      internal,
  input  logic [14:0]     pair_first,
  input  logic [5:0][7:0] child_type,
  output logic [2:0]      int_count,
  output logic [17:0]     int_child,
  output logic [2:0]      leaf_count,
  output logic [17:0]     leaf_child,
  output logic [47:0]     leaf_type
);

  logic [5:0][5:0] precedes;
  logic [5:0][2:0] rank;
  logic [5:0]      leaf;

  // Expand the pair bits: precedes[j][i] is set when child j goes ahead of child i
  always_comb begin
    int pair;
    pair = 0;
    precedes = '0;
    for (int first = 0; first < 6; first++) begin
      for (int second = first + 1; second < 6; second++) begin
        precedes[first][second] = pair_first[pair];
        precedes[second][first] = ~pair_first[pair];
        pair++;
      end
    end
  end

  // Count the survivors of the same kind ahead of each child
  assign leaf = survive & ~internal;

  always_comb begin
    for (int child = 0; child < 6; child++) begin
      rank[child] = 3'd0;
      for (int ahead = 0; ahead < 6; ahead++) begin
        if (ahead != child) begin
          rank[child] = rank[child] + {2'b00, survive[ahead] & (internal[ahead] == internal[child]) & precedes[ahead][child]};
        end
      end
    end
  end

  // Count the survivors of each kind
  always_comb begin
    int_count = 3'd0;
    leaf_count = 3'd0;
    for (int child = 0; child < 6; child++) begin
      int_count = int_count + {2'b00, survive[child] & internal[child]};
      leaf_count = leaf_count + {2'b00, leaf[child]};
    end
  end

  // Place each survivor at its rank. Survivors of one kind have distinct ranks, so every position is an AND-OR
  // over the children rather than a priority chain.
  logic [5:0][5:0] int_at;
  logic [5:0][5:0] leaf_at;

  always_comb begin
    for (int position = 0; position < 6; position++) begin
      for (int child = 0; child < 6; child++) begin
        int_at[position][child] = survive[child] & internal[child] & (rank[child] == 3'(position));
        leaf_at[position][child] = leaf[child] & (rank[child] == 3'(position));
      end
    end
  end

  always_comb begin
    int_child = '0;
    leaf_child = '0;
    leaf_type = '0;
    for (int position = 0; position < 6; position++) begin
      for (int child = 0; child < 6; child++) begin
        int_child[3*position +: 3] = int_child[3*position +: 3] | ({3{int_at[position][child]}} & 3'(child));
        leaf_child[3*position +: 3] = leaf_child[3*position +: 3] | ({3{leaf_at[position][child]}} & 3'(child));
        leaf_type[8*position +: 8] = leaf_type[8*position +: 8] | ({8{leaf_at[position][child]}} & child_type[child]);
      end
    end
  end

endmodule
