// Base multiply, sum and rounding

module box_base_round (
  input  logic [47:0]        sum_row,
  input  logic [47:0]        carry_row,
  input  logic signed [10:0] exponent_sum,
  input  logic               sign,
  input  logic               product_zero,
  output logic [8:0]         value_down,
  output logic [8:0]         value_up,
  output logic [7:0]         exponent,
  output logic               zero,
  output logic               overflow,
  output logic               top
);

  logic [47:0]        product;
  logic [47:0]        propagate;
  logic [47:0]        generated;
  logic [47:0]        chain;
  logic [47:0]        settled;
  logic [2:0]         exponent_low;
  logic [2:0]         exponent_high;
  logic [1:0][23:0]   significand;
  logic [1:0]         round_bit;
  logic [1:0]         sticky;
  logic [1:0]         round_up;
  logic [1:0]         carry_low;
  logic [1:0]         carry_all;
  logic [1:0]         low_nonzero;
  logic [1:0]         flush;
  logic [1:0]         too_big;
  logic [1:0][8:0]    kept;
  logic [1:0][8:0]    bumped;
  logic               increment_down;
  logic               increment_up;

  // Add the two carry-save rows
  assign product = sum_row + carry_row;
  assign top = product[47];

  // Check runs of ones and zeros in the sum from the rows alone, so that they wait only for one sum bit
  assign propagate = sum_row ^ carry_row;
  assign generated = sum_row & carry_row;
  assign chain = {propagate[47:1] ^ generated[46:0], 1'b1};
  assign settled = {propagate[47:1] ~^ (generated[46:0] | propagate[46:0]), ~propagate[0]};

  // Judge the exponent for each possible increment before the sum is known
  always_comb begin
    for (int step = 0; step < 3; step++) begin
      exponent_low[step] = exponent_sum + $signed(11'(step)) <= 11'sd0;
      exponent_high[step] = exponent_sum + $signed(11'(step)) >= 11'sd255;
    end
  end

  // Round to FP32 nearest even for both positions of the leading one, seen from the top eight bits
  assign significand[1] = product[47:24];
  assign significand[0] = product[46:23];
  assign round_bit[1] = product[23];
  assign round_bit[0] = product[22];
  assign sticky[1] = ~&settled[22:0];
  assign sticky[0] = ~&settled[21:0];

  generate
    for (genvar position = 0; position < 2; position++) begin : g_position
      localparam int LOW = 23 + position;

      assign round_up[position] = round_bit[position] & (sticky[position] | significand[position][0]);
      assign carry_low[position] = round_up[position] & product[LOW] & (&chain[LOW+15:LOW+1]);
      assign carry_all[position] = carry_low[position] & (&chain[LOW+23:LOW+16]);
      assign low_nonzero[position] = ~carry_low[position] & (~(~product[LOW] & (&settled[LOW+15:LOW+1])) | round_up[position]);
      assign flush[position] = product_zero | (carry_all[position] ? exponent_low[position+1] : exponent_low[position]);
      assign too_big[position] = carry_all[position] ? exponent_high[position+1] : exponent_high[position];
      assign kept[position] = {1'b0, significand[position][23:16]};
      assign bumped[position] = {1'b0, significand[position][23:16]} + 9'd1;
    end
  endgenerate

  // Directed BF16 rounding as an increment of the top eight bits, both values formed ahead
  assign zero = flush[top];
  assign overflow = ~flush[top] & too_big[top];
  assign exponent = exponent_sum[7:0] + {7'd0, top};
  assign increment_down = carry_low[top] | (low_nonzero[top] & sign);
  assign increment_up = carry_low[top] | (low_nonzero[top] & ~sign);
  assign value_down = flush[top] ? 9'd0 : (increment_down ? bumped[top] : kept[top]);
  assign value_up = flush[top] ? 9'd0 : (increment_up ? bumped[top] : kept[top]);

endmodule
