// Node cache tag compare

module cache_tag_compare #(
  parameter int RAYS = 24,
  parameter int SLOT_BITS = $clog2(RAYS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 lk_valid,
  input  logic [SLOT_BITS-1:0] lk_slot,
  input  logic [31:0]          lk_node,
  input  logic [1:0]           row_valid,
  input  logic [1:0]           row_pending,
  input  logic [1:0]           row_pinned,
  input  logic                 row_victim,
  input  logic [RAYS-1:0]      lk_match,
  input  logic                 lk_holder,
  input  logic [SLOT_BITS-1:0] lk_holder_entry,
  input  logic                 lk_last_holder,

  input  logic [63:0]          tag_word,
  input  logic [RAYS-1:0]      fill_closing,
  input  logic                 fill_way,

  output logic                 c3_valid,
  output logic [SLOT_BITS-1:0] c3_slot,
  output logic [31:0]          c3_node,
  output logic                 hit,
  output logic                 hit_way,
  output logic                 join_entry,
  output logic [RAYS-1:0]      join_match,
  output logic                 allocate,
  output logic                 victim,
  output logic                 park_set,
  output logic                 holder_hit,
  output logic [SLOT_BITS-1:0] holder_entry,
  output logic                 release_pin,
  output logic [63:0]          tag_write_data,

  output logic                 update_hit,
  output logic                 update_hit_way,
  output logic                 update_allocate,
  output logic                 update_victim,
  output logic                 update_join,
  output logic                 update_holder_hit,
  output logic                 update_release
);

  logic [1:0]  valid;
  logic [1:0]  pending;
  logic [1:0]  pinned;
  logic        hint;
  logic [RAYS-1:0] match;
  logic        holder;
  logic        last_holder;

  // Hold the C2 reads for the compare
  always_ff @(posedge clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= lk_valid;
    end
  end

  logic lookup_clock;

  clock_gate #(.SIZE(4)) u_gate (
    .clk        (clk),
    .enable     (lk_valid),
    .test_enable(scan_en),
    .gated_clk  (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    c3_slot <= lk_slot;
    c3_node <= lk_node;
    valid <= row_valid;
    pending <= row_pending;
    pinned <= row_pinned;
    hint <= row_victim;
    match <= lk_match;
    holder <= lk_holder;
    holder_entry <= lk_holder_entry;
    last_holder <= lk_last_holder;
  end

  // Compare both ways and the fill that closes in this cycle
  logic [24:0] tag;
  logic [1:0]  tag_hit;
  logic        bypass;

  assign tag = c3_node[31:7];
  assign tag_hit[0] = valid[0] && tag_word[24:0] == tag;
  assign tag_hit[1] = valid[1] && tag_word[56:32] == tag;
  assign bypass = |(match & fill_closing);

  assign hit = c3_valid && (bypass || |tag_hit);
  assign hit_way = bypass ? fill_way : tag_hit[1];

  // Join an open entry for the same node
  assign join_match = match & ~fill_closing;
  assign join_entry = c3_valid && !hit && |join_match;

  // Pick a way that is neither pending nor pinned
  logic [1:0] free_way;
  logic       missed;

  assign free_way = ~pending & ~pinned;
  assign missed = c3_valid && !hit && !(|join_match);
  assign allocate = missed && |free_way;
  assign park_set = missed && !(|free_way);

  always_comb begin
    if (free_way != 2'b11) begin
      victim = free_way[1];
    end else if (!valid[0]) begin
      victim = 1'b0;
    end else if (!valid[1]) begin
      victim = 1'b1;
    end else begin
      victim = hint;
    end
  end

  // Count a waiter's hit against its pin
  assign holder_hit = hit && holder;
  assign release_pin = holder_hit && last_holder;

  // Hold the C3 outcome for the table writes in C4, because the hit feeds too many
  // flops to write them in C3. The C3 registers keep their values through C4.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_hit <= 1'b0;
      update_allocate <= 1'b0;
      update_join <= 1'b0;
      update_holder_hit <= 1'b0;
      update_release <= 1'b0;
    end else begin
      update_hit <= hit;
      update_allocate <= allocate;
      update_join <= join_entry;
      update_holder_hit <= holder_hit;
      update_release <= release_pin;
    end
  end

  always_ff @(posedge clk) begin
    update_hit_way <= hit_way;
    update_victim <= victim;
  end

  // Write the new tag beside the other way's tag from the C2 read
  assign tag_write_data[31:0] = victim ? {7'b0, tag_word[24:0]} : {7'b0, tag};
  assign tag_write_data[63:32] = victim ? {7'b0, tag} : {7'b0, tag_word[56:32]};

endmodule
