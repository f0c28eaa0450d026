// Node cache line state

module cache_line_state (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       flush,

  input  logic [6:0] read_set,
  output logic [1:0] row_valid,
  output logic [1:0] row_pending,
  output logic [1:0] row_pinned,
  output logic       row_victim,

  input  logic [6:0] c3_set,
  input  logic       update_hit,
  input  logic       update_hit_way,
  input  logic       update_allocate,
  input  logic       update_victim,
  input  logic       update_release,

  input  logic       fill_complete,
  input  logic [6:0] fill_set,
  input  logic       fill_way
);

  localparam int SETS = 128;
  localparam int GROUP = 8;

  // Way states: pending and pinned never meet, so two flops hold the three bits
  localparam logic [1:0] INVALID = 2'b00;
  localparam logic [1:0] PENDING = 2'b01;
  localparam logic [1:0] VALID = 2'b10;
  localparam logic [1:0] PINNED = 2'b11;

  logic [1:0] way_state [SETS][2];
  logic       victim [SETS];

  // Read the row of the C2 lookup, merged with the C4 write of the pass before
  logic same_set;

  assign same_set = c3_set == read_set;

  for (genvar way = 0; way < 2; way++) begin : g_read
    logic [1:0] read_state;

    always_comb begin
      read_state = way_state[read_set][way];
      if (same_set && update_allocate && update_victim == way[0]) begin
        read_state = PENDING;
      end else if (same_set && update_release && update_hit_way == way[0]) begin
        read_state = VALID;
      end
    end

    assign row_valid[way] = read_state[1];
    assign row_pending[way] = read_state == PENDING;
    assign row_pinned[way] = read_state == PINNED;
  end

  always_comb begin
    row_victim = victim[read_set];
    if (same_set && update_allocate) begin
      row_victim = !update_victim;
    end else if (same_set && update_hit) begin
      row_victim = !update_hit_way;
    end
  end

  // Update in groups of eight sets, each on its own clock gate
  for (genvar group = 0; group < SETS / GROUP; group++) begin : g_group
    logic enable;
    logic group_clock;

    assign enable = rst || flush
                    || ((update_hit || update_allocate) && c3_set[6:3] == 4'(group))
                    || (fill_complete && fill_set[6:3] == 4'(group));

    clock_gate #(.SIZE(3)) u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (group_clock)
    );

    for (genvar offset = 0; offset < GROUP; offset++) begin : g_set
      localparam int SET = group * GROUP + offset;

      logic at_c3;
      logic at_fill;

      assign at_c3 = c3_set == 7'(SET);
      assign at_fill = fill_complete && fill_set == 7'(SET);

      for (genvar way = 0; way < 2; way++) begin : g_way
        logic [1:0] state;

        // Move from invalid or valid to pending, then pinned, then valid
        always_ff @(posedge group_clock) begin
          if (rst || flush) begin
            state <= INVALID;
          end else if (at_c3 && update_allocate && update_victim == way[0]) begin
            state <= PENDING;
          end else if (at_fill && fill_way == way[0]) begin
            state <= PINNED;
          end else if (at_c3 && update_release && update_hit_way == way[0]) begin
            state <= VALID;
          end
        end

        assign way_state[SET][way] = state;
      end

      logic victim_bit;

      // Point the victim at the way not used last
      always_ff @(posedge group_clock) begin
        if (rst) begin
          victim_bit <= 1'b0;
        end else if (at_c3 && update_allocate) begin
          victim_bit <= !update_victim;
        end else if (at_c3 && update_hit) begin
          victim_bit <= !update_hit_way;
        end
      end

      assign victim[SET] = victim_bit;
    end
  end

endmodule
