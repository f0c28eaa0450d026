// Box-test lanes

module box_lanes (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_node,
  input  logic [95:0]  in_origin,
  input  logic [95:0]  in_invdir,
  input  logic [31:0]  in_tmin,
  input  logic [31:0]  cull_tmax,
  output logic         out_valid,
  output logic [31:0]  out_child_base,
  output logic [2:0]   out_int_count,
  output logic [17:0]  out_int_child,
  output logic [2:0]   out_leaf_count,
  output logic [17:0]  out_leaf_child,
  output logic [47:0]  out_leaf_type
);

  // Cycles from the input registers (end of C5) to the C14 outputs
  localparam int LATENCY = 8;

  // Valid pipe: valid[k] is set while the pass is in C(6+k)
  logic [LATENCY:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:0], in_valid};
    end
  end

  // Leave the sort unregistered so traversal control sees the result in C14
  assign out_valid = valid[LATENCY];

  // Clock gates, one for each register group; the tree is buffered after each gate
  logic clk_in;
  logic clk_s1;
  logic clk_s2;
  logic clk_m1;
  logic clk_m2;
  logic clk_plane;
  logic clk_product;
  logic clk_align;
  logic clk_round;
  logic clk_mode;
  logic clk_cull;
  logic clk_order;

  clock_gate #(.SIZE(5)) u_gate_in (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(clk_in));
  clock_gate #(.SIZE(5)) u_gate_s1 (.clk(clk), .enable(valid[0]), .test_enable(scan_en), .gated_clk(clk_s1));
  clock_gate #(.SIZE(5)) u_gate_s2 (.clk(clk), .enable(valid[1]), .test_enable(scan_en), .gated_clk(clk_s2));
  clock_gate #(.SIZE(5)) u_gate_m1 (.clk(clk), .enable(valid[2]), .test_enable(scan_en), .gated_clk(clk_m1));
  clock_gate #(.SIZE(5)) u_gate_m2 (.clk(clk), .enable(valid[3]), .test_enable(scan_en), .gated_clk(clk_m2));
  clock_gate #(.SIZE(5)) u_gate_plane (.clk(clk), .enable(valid[2] | valid[3]), .test_enable(scan_en), .gated_clk(clk_plane));
  clock_gate #(.SIZE(5)) u_gate_product (.clk(clk), .enable(valid[3] | valid[4]), .test_enable(scan_en), .gated_clk(clk_product));
  clock_gate #(.SIZE(5)) u_gate_align (.clk(clk), .enable(valid[4] | valid[5]), .test_enable(scan_en), .gated_clk(clk_align));
  clock_gate #(.SIZE(5)) u_gate_round (.clk(clk), .enable(valid[5] | valid[6]), .test_enable(scan_en), .gated_clk(clk_round));
  clock_gate #(.SIZE(5)) u_gate_mode (.clk(clk), .enable(valid[5]), .test_enable(scan_en), .gated_clk(clk_mode));
  clock_gate #(.SIZE(5)) u_gate_cull (.clk(clk), .enable(valid[6]), .test_enable(scan_en), .gated_clk(clk_cull));
  clock_gate #(.SIZE(5)) u_gate_order (.clk(clk), .enable(valid[7]), .test_enable(scan_en), .gated_clk(clk_order));

  // Input registers (end of C5)
  logic [95:0]      point_q;
  logic [23:0]      scale_q;
  logic [287:0]     planes_q;
  logic [47:0]      types_q;
  logic [31:0]      child_base_q;
  logic [95:0]      origin_q;
  logic [95:0]      invdir_q;
  logic [31:0]      tmin_q;

  always_ff @(posedge clk_in) begin
    point_q <= in_node[95:0];
    scale_q <= in_node[119:96];
    child_base_q <= in_node[159:128];
    types_q <= in_node[207:160];
    planes_q <= in_node[511:224];
    origin_q <= in_origin;
    invdir_q <= in_invdir;
    tmin_q <= in_tmin;
  end

  // Per-axis transform, C6 to C9
  logic [2:0]        scale_wide_s1;
  logic [2:0]        infinite_s1;
  logic [2:0]        negative_s1;
  logic [2:0][15:0]  step_down_s1;
  logic [2:0][15:0]  step_up_s1;
  logic [2:0][23:0]  big_significand_s1;
  logic [2:0][25:0]  small_aligned_s1;
  logic [2:0]        small_sticky_s1;
  logic [2:0][7:0]   big_exponent_s1;
  logic [2:0]        offset_sign_s1;
  logic [2:0]        subtract_s1;
  logic [2:0]        offset_infinite_s1;
  logic [95:0]       factor_s1;

  logic [2:0][23:0]        offset_significand_s2;
  logic [2:0]              offset_round_up_s2;
  logic [2:0][10:0]        offset_exponent_s2;
  logic [2:0]              offset_sign_s2;
  logic [2:0]              offset_zero_s2;
  logic [2:0]              wide_s2;
  logic [2:0]              infinite_s2;
  logic [95:0]             factor_s2;

  logic [2:0][47:0]  sum_row_m1;
  logic [2:0][47:0]  carry_row_m1;
  logic [2:0][10:0]  exponent_sum_m1;
  logic [2:0]        base_sign_m1;
  logic [2:0]        product_zero_m1;
  logic [2:0]        wide_m1;
  logic [2:0]        infinite_m1;

  logic [2:0]        base_sign_m2;
  logic [2:0][7:0]   base_exponent_m2;
  logic [2:0][8:0]   value_down_m2;
  logic [2:0][8:0]   value_up_m2;
  logic [2:0]        base_zero_m2;
  logic [2:0][1:0][4:0] shift_m2;
  logic [2:0][1:0]   shift_all_m2;
  logic [2:0][1:0]   far_m2;
  logic [2:0]        wide_m2;
  logic [2:0]        infinite_m2;

  logic [2:0][15:0]  step_down_m1;
  logic [2:0][15:0]  step_up_m1;
  logic [2:0][15:0]  step_down_m2;
  logic [2:0][15:0]  step_up_m2;

  generate
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      logic [31:0]        scaled;
      logic               scale_overflow;
      logic               infinite;
      logic [15:0]        step_down;
      logic [15:0]        step_up;
      logic               step_wide;
      logic [23:0]        big_significand;
      logic [25:0]        small_aligned;
      logic               small_sticky;
      logic [7:0]         big_exponent;
      logic               offset_sign;
      logic               subtract;
      logic               offset_infinite;
      logic [23:0]        offset_significand;
      logic               offset_round_up;
      logic signed [10:0] offset_exponent;
      logic               offset_zero;
      logic               offset_overflow;
      logic [47:0]        sum_row;
      logic [47:0]        carry_row;
      logic signed [10:0] exponent_sum;
      logic               base_sign;
      logic               product_zero;
      logic [8:0]         value_down;
      logic [8:0]         value_up;
      logic [7:0]         base_exponent;
      logic               base_zero;
      logic               base_overflow;
      logic               base_top;
      logic [1:0][4:0]    shift;
      logic [1:0]         shift_all;
      logic [1:0]         far;

      // C6: scale, its BF16 bounds, and the offset alignment
      box_scale u_scale (
        .invdir  (invdir_q[32*axis +: 32]),
        .exponent(scale_q[8*axis +: 8]),
        .infinite(infinite),
        .scaled  (scaled),
        .overflow(scale_overflow)
      );

      box_round16 u_step_round (
        .value(scaled),
        .down (step_down),
        .up   (step_up)
      );

      assign step_wide = (step_down[14:7] == 8'hFF) | (step_up[14:7] == 8'hFF);

      box_offset_align u_align (
        .point          (point_q[32*axis +: 32]),
        .origin         (origin_q[32*axis +: 32]),
        .big_significand(big_significand),
        .small_aligned  (small_aligned),
        .small_sticky   (small_sticky),
        .exponent       (big_exponent),
        .sign           (offset_sign),
        .subtract       (subtract),
        .infinite       (offset_infinite)
      );

      always_ff @(posedge clk_s1) begin
        scale_wide_s1[axis] <= scale_overflow | step_wide | (scale_q[8*axis +: 8] == 8'hFF);
        infinite_s1[axis] <= infinite;
        negative_s1[axis] <= ~infinite & invdir_q[32*axis+31];
        step_down_s1[axis] <= step_down;
        step_up_s1[axis] <= step_up;
        big_significand_s1[axis] <= big_significand;
        small_aligned_s1[axis] <= small_aligned;
        small_sticky_s1[axis] <= small_sticky;
        big_exponent_s1[axis] <= big_exponent;
        offset_sign_s1[axis] <= offset_sign;
        subtract_s1[axis] <= subtract;
        offset_infinite_s1[axis] <= offset_infinite;
        factor_s1[32*axis +: 32] <= infinite ? 32'h3F80_0000 : invdir_q[32*axis +: 32];
      end

      // C7: offset sum, normalized but not yet rounded
      box_offset_normalize u_normalize (
        .big_significand(big_significand_s1[axis]),
        .small_aligned  (small_aligned_s1[axis]),
        .small_sticky   (small_sticky_s1[axis]),
        .big_exponent   (big_exponent_s1[axis]),
        .subtract       (subtract_s1[axis]),
        .significand    (offset_significand),
        .round_up       (offset_round_up),
        .exponent       (offset_exponent),
        .zero           (offset_zero)
      );

      always_ff @(posedge clk_s2) begin
        offset_significand_s2[axis] <= offset_significand;
        offset_round_up_s2[axis] <= offset_round_up;
        offset_exponent_s2[axis] <= offset_exponent;
        offset_sign_s2[axis] <= offset_sign_s1[axis];
        offset_zero_s2[axis] <= offset_zero;
        wide_s2[axis] <= scale_wide_s1[axis] | offset_infinite_s1[axis];
        infinite_s2[axis] <= infinite_s1[axis];
        factor_s2[32*axis +: 32] <= factor_s1[32*axis +: 32];
      end

      // C8: offset times inverse direction in carry-save form
      box_base_partial u_partial (
        .offset_significand(offset_significand_s2[axis]),
        .offset_round_up   (offset_round_up_s2[axis]),
        .offset_exponent   (offset_exponent_s2[axis]),
        .offset_sign       (offset_sign_s2[axis]),
        .offset_zero       (offset_zero_s2[axis]),
        .factor            (factor_s2[32*axis +: 32]),
        .sum_row           (sum_row),
        .carry_row         (carry_row),
        .exponent          (exponent_sum),
        .sign              (base_sign),
        .zero              (product_zero),
        .overflow          (offset_overflow)
      );

      always_ff @(posedge clk_m1) begin
        sum_row_m1[axis] <= sum_row;
        carry_row_m1[axis] <= carry_row;
        exponent_sum_m1[axis] <= exponent_sum;
        base_sign_m1[axis] <= base_sign;
        product_zero_m1[axis] <= product_zero;
        wide_m1[axis] <= wide_s2[axis] | offset_overflow;
        infinite_m1[axis] <= infinite_s2[axis];
        step_down_m1[axis] <= step_down_s1[axis];
        step_up_m1[axis] <= step_up_s1[axis];
      end

      // C9: product sum, FP32 rounding seen as BF16 increments
      box_base_round u_round (
        .sum_row       (sum_row_m1[axis]),
        .carry_row     (carry_row_m1[axis]),
        .exponent_sum  (exponent_sum_m1[axis]),
        .sign          (base_sign_m1[axis]),
        .product_zero  (product_zero_m1[axis]),
        .value_down    (value_down),
        .value_up      (value_up),
        .exponent      (base_exponent),
        .zero          (base_zero),
        .overflow      (base_overflow),
        .top           (base_top)
      );

      // Place the base against each step for both product tops, then pick one
      for (genvar side = 0; side < 2; side++) begin : g_place
        logic [1:0][7:0]        top_exponent;
        logic [1:0][4:0]        top_shift;
        logic [1:0]             top_shift_all;
        logic [1:0]             top_far;
        logic [7:0]             step_exponent;

        assign step_exponent = (side == 0) ? step_down_m1[axis][14:7] : step_up_m1[axis][14:7];
        assign top_exponent[0] = exponent_sum_m1[axis][7:0];
        assign top_exponent[1] = exponent_sum_m1[axis][7:0] + 8'd1;

        for (genvar top = 0; top < 2; top++) begin : g_top
          logic signed [9:0] distance;
          logic [9:0]        amount;

          assign distance = $signed({2'b00, top_exponent[top]}) - $signed({2'b00, step_exponent});
          assign amount = 10'sd17 - distance;
          assign top_shift_all[top] = amount[9] ? 1'b0 : (amount >= 10'd29);
          assign top_shift[top] = top_shift_all[top] ? 5'd0 : amount[4:0];
          assign top_far[top] = distance >= 10'sd17;
        end

        assign shift[side] = top_shift[base_top];
        assign shift_all[side] = top_shift_all[base_top];
        assign far[side] = top_far[base_top];
      end

      always_ff @(posedge clk_m2) begin
        base_sign_m2[axis] <= base_sign_m1[axis];
        base_exponent_m2[axis] <= base_exponent;
        value_down_m2[axis] <= value_down;
        value_up_m2[axis] <= value_up;
        base_zero_m2[axis] <= base_zero;
        shift_m2[axis] <= shift;
        shift_all_m2[axis] <= shift_all;
        far_m2[axis] <= far;
        wide_m2[axis] <= wide_m1[axis] | (~infinite_m1[axis] & base_overflow);
        infinite_m2[axis] <= infinite_m1[axis];
        step_down_m2[axis] <= step_down_m1[axis];
        step_up_m2[axis] <= step_up_m1[axis];
      end
    end
  endgenerate

  // Carried node fields and tmin, loaded in odd cycles
  logic [5:0][2:0][1:0][7:0] planes_s2;
  logic [47:0]      types_s2;
  logic [47:0]      types_m2;
  logic [47:0]      types_mode;
  logic [47:0]      types_order;
  logic [31:0]      child_base_s2;
  logic [31:0]      child_base_m2;
  logic [31:0]      child_base_mode;
  logic [31:0]      child_base_order;
  logic [15:0]      tmin_key_s2;
  logic [15:0]      tmin_key_m2;
  logic [15:0]      tmin_key_mode;
  logic [15:0]      tmin_down;
  logic [15:0]      tmin_up;
  logic [15:0]      tmin_key;

  box_round16 u_tmin_round (
    .value(tmin_q),
    .down (tmin_down),
    .up   (tmin_up)
  );

  box_key u_tmin_key (
    .value(tmin_down),
    .key  (tmin_key)
  );

  // Order the planes of each axis by the sign of the direction
  always_ff @(posedge clk_s2) begin
    for (int child = 0; child < 6; child++) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (negative_s1[axis]) begin
          planes_s2[child][axis][0] <= planes_q[8*(6*child+3+axis) +: 8];
          planes_s2[child][axis][1] <= planes_q[8*(6*child+axis) +: 8];
        end else begin
          planes_s2[child][axis][0] <= planes_q[8*(6*child+axis) +: 8];
          planes_s2[child][axis][1] <= planes_q[8*(6*child+3+axis) +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk_s2) begin
    types_s2 <= types_q;
    child_base_s2 <= child_base_q;
    tmin_key_s2 <= tmin_key;
  end

  always_ff @(posedge clk_m2) begin
    types_m2 <= types_s2;
    child_base_m2 <= child_base_s2;
    tmin_key_m2 <= tmin_key_s2;
  end

  // C9 and C10: plane times step for children 0..2, then 3..5
  logic [2:0]                  group_plane;
  logic [2:0][2:0][1:0][7:0]   plane_p;
  logic [2:0][2:0][1:0][15:0]  product_p;
  logic [2:0][2:0][1:0]        plane_zero_p;

  // Load children 3..5 into the same registers one cycle later, so that no group select sits before the adders
  generate
    for (genvar lane = 0; lane < 3; lane++) begin : g_plane_lane
      // Keep one copy of valid[3] for each lane, because a merged one would fan out across the tile
      (* keep *)
      always_ff @(posedge clk) begin
        if (rst) begin
          group_plane[lane] <= 1'b0;
        end else begin
          group_plane[lane] <= valid[2];
        end
      end

      always_ff @(posedge clk_plane) begin
        plane_p[lane] <= group_plane[lane] ? planes_s2[lane+3] : planes_s2[lane];
      end
    end
  endgenerate

  generate
    for (genvar lane = 0; lane < 3; lane++) begin : g_product_lane
      for (genvar axis = 0; axis < 3; axis++) begin : g_product_axis
        for (genvar side = 0; side < 2; side++) begin : g_side
          logic [15:0] product;
          logic        plane_zero;

          box_plane_product u_product (
            .plane     (plane_p[lane][axis][side]),
            .step      ((side == 0) ? step_down_m1[axis] : step_up_m1[axis]),
            .product   (product),
            .plane_zero(plane_zero)
          );

          always_ff @(posedge clk_product) begin
            product_p[lane][axis][side] <= product;
            plane_zero_p[lane][axis][side] <= plane_zero;
          end
        end
      end
    end
  endgenerate

  // C10 and C11: frames of each axis, then sums for children 0..2 and 3..5
  logic [2:0][1:0][15:0]       step_frame;
  logic [2:0][1:0][15:0]       base_key_frame;
  logic [2:0][1:0][15:0]       near_key_frame;
  logic [2:0][1:0]             use_base_frame;
  logic [2:0][1:0]             use_near_frame;
  logic [2:0]                  wide_frame;
  logic [2:0]                  infinite_frame;
  logic [2:0][2:0][1:0][28:0]  magnitude_a;
  logic [2:0][2:0][1:0]        negative_a;
  logic [2:0][2:0][1:0]        plane_zero_a;

  generate
    for (genvar axis = 0; axis < 3; axis++) begin : g_frame_axis
      for (genvar side = 0; side < 2; side++) begin : g_side
        logic [28:0]        window;
        logic               opposite;
        logic [15:0]        base_key;
        logic [15:0]        near_key;
        logic               use_base;
        logic               use_near;
        logic [15:0]        step;

        assign step = (side == 0) ? step_down_m2[axis] : step_up_m2[axis];

        box_plane_frame u_frame (
          .base_sign     (base_sign_m2[axis]),
          .base_exponent (base_exponent_m2[axis]),
          .base_value    (side == 0 ? value_down_m2[axis] : value_up_m2[axis]),
          .base_zero     (base_zero_m2[axis]),
          .shift         (shift_m2[axis][side]),
          .shift_all     (shift_all_m2[axis][side]),
          .far           (far_m2[axis][side]),
          .step          (step),
          .round_up      (side == 1),
          .window        (window),
          .opposite      (opposite),
          .base_key      (base_key),
          .near_key      (near_key),
          .use_base      (use_base),
          .use_near      (use_near)
        );

        always_ff @(posedge clk_align) begin
          step_frame[axis][side] <= step;
          base_key_frame[axis][side] <= base_key;
          near_key_frame[axis][side] <= near_key;
          use_base_frame[axis][side] <= use_base;
          use_near_frame[axis][side] <= use_near;
        end

        for (genvar lane = 0; lane < 3; lane++) begin : g_lane
          logic [28:0] magnitude;
          logic        negative;

          box_plane_sum u_sum (
            .window   (window),
            .opposite (opposite),
            .product  (product_p[lane][axis][side]),
            .magnitude(magnitude),
            .negative (negative)
          );

          always_ff @(posedge clk_align) begin
            magnitude_a[lane][axis][side] <= magnitude;
            negative_a[lane][axis][side] <= negative;
            plane_zero_a[lane][axis][side] <= plane_zero_p[lane][axis][side];
          end
        end
      end

      always_ff @(posedge clk_align) begin
        wide_frame[axis] <= wide_m2[axis];
        infinite_frame[axis] <= infinite_m2[axis];
      end
    end
  endgenerate

  // C11 and C12: directed rounding of every plane
  logic [2:0][2:0][15:0] entry_key_r;
  logic [2:0][2:0][15:0] exit_key_r;

  generate
    for (genvar lane = 0; lane < 3; lane++) begin : g_round_lane
      for (genvar axis = 0; axis < 3; axis++) begin : g_round_axis
        for (genvar side = 0; side < 2; side++) begin : g_side
          logic [15:0] key;

          box_plane_round u_round (
            .magnitude (magnitude_a[lane][axis][side]),
            .negative  (negative_a[lane][axis][side]),
            .plane_zero(plane_zero_a[lane][axis][side]),
            .step      (step_frame[axis][side]),
            .base_key  (base_key_frame[axis][side]),
            .near_key  (near_key_frame[axis][side]),
            .use_base  (use_base_frame[axis][side]),
            .use_near  (use_near_frame[axis][side]),
            .round_up  (side == 1),
            .wide      (wide_frame[axis]),
            .infinite  (infinite_frame[axis]),
            .key       (key)
          );

          always_ff @(posedge clk_round) begin
            if (side == 0) begin
              entry_key_r[lane][axis] <= key;
            end else begin
              exit_key_r[lane][axis] <= key;
            end
          end
        end
      end
    end
  endgenerate

  // Node fields and tmin for the slab cycles
  always_ff @(posedge clk_mode) begin
    types_mode <= types_m2;
    child_base_mode <= child_base_m2;
    tmin_key_mode <= tmin_key_m2;
  end

  // C12 and C13: slabs of children 0..2, then 3..5
  logic                  group_slab;
  logic [2:0][15:0]      entry_slab;
  logic [2:0]            below_slab;
  logic [2:0]            hit_slab;
  logic [2:0][15:0]      entry_first;
  logic [2:0]            hit_first;
  logic [31:0]           tmax_cull;

  logic [15:0]           tmax_down;
  logic [15:0]           tmax_up;
  logic [15:0]           tmax_key;

  assign group_slab = valid[7];

  // Round the culling tmax up to BF16
  box_round16 u_tmax_round (
    .value(tmax_cull),
    .down (tmax_down),
    .up   (tmax_up)
  );

  box_key u_tmax_key (
    .value(tmax_up),
    .key  (tmax_key)
  );

  // The limit test is used only for children 3..5, because tmax_cull holds the pass's tmax only from C13 on
  generate
    for (genvar lane = 0; lane < 3; lane++) begin : g_slab
      logic [7:0] child_type;

      assign child_type = group_slab ? types_mode[8*(lane+3) +: 8] : types_mode[8*lane +: 8];

      box_slab u_slab (
        .entry_plane(entry_key_r[lane]),
        .exit_plane (exit_key_r[lane]),
        .child_type (child_type),
        .tmin_key   (tmin_key_mode),
        .limit_key  (tmax_key),
        .entry      (entry_slab[lane]),
        .entry_below(below_slab[lane]),
        .hit        (hit_slab[lane])
      );
    end
  endgenerate

  always_ff @(posedge clk_cull) begin
    entry_first <= entry_slab;
    hit_first <= hit_slab;
    tmax_cull <= cull_tmax;
  end

  // C13: cull against tmax and order the pairs
  logic [5:0]  survive;
  logic [14:0] pair_first;
  logic [5:0]  internal;
  logic [5:0]  survive_order;
  logic [14:0] pair_first_order;
  logic [5:0]  internal_order;

  box_order u_order (
    .entry     ({entry_slab, entry_first}),
    .hit       ({hit_slab, hit_first}),
    .late_below(below_slab),
    .tmin_key  (tmin_key_mode),
    .tmax_key  (tmax_key),
    .survive   (survive),
    .pair_first(pair_first)
  );

  always_comb begin
    for (int child = 0; child < 6; child++) begin
      internal[child] = types_mode[8*child+7];
    end
  end

  always_ff @(posedge clk_order) begin
    survive_order <= survive;
    pair_first_order <= pair_first;
    internal_order <= internal;
    types_order <= types_mode;
    child_base_order <= child_base_mode;
  end

  // C14: rank and split
  logic [2:0]  int_count;
  logic [17:0] int_child;
  logic [2:0]  leaf_count;
  logic [17:0] leaf_child;
  logic [47:0] leaf_type;

  box_sort u_sort (
    .survive   (survive_order),
    .internal  (internal_order),
    .pair_first(pair_first_order),
    .child_type(types_order),
    .int_count (int_count),
    .int_child (int_child),
    .leaf_count(leaf_count),
    .leaf_child(leaf_child),
    .leaf_type (leaf_type)
  );

  assign out_child_base = child_base_order;
  assign out_int_count = int_count;
  assign out_int_child = int_child;
  assign out_leaf_count = leaf_count;
  assign out_leaf_child = leaf_child;
  assign out_leaf_type = leaf_type;

endmodule
