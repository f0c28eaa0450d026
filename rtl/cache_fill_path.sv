// Node cache fill path

module cache_fill_path #(
  parameter int RAYS = 24,
  parameter int SLOT_BITS = $clog2(RAYS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 odd,

  input  logic                 node_fill_valid,
  output logic                 node_fill_ready,
  input  logic [255:0]         node_fill_data,
  input  logic [7:0]           node_fill_tag,

  input  logic [RAYS-1:0]      entry_open,
  input  logic [RAYS-1:0]      entry_low_done,
  input  logic [RAYS-1:0]      entry_way,
  input  logic [RAYS-1:0][31:0] entry_node,

  output logic                 write_low,
  output logic                 write_high,
  output logic [7:0]           write_address,
  output logic [255:0]         write_data,

  output logic [RAYS-1:0]      fill_low,
  output logic [RAYS-1:0]      fill_closing,
  output logic                 fill_complete,
  output logic [SLOT_BITS-1:0] fill_entry,
  output logic [6:0]           fill_set,
  output logic                 fill_way,
  output logic                 dropped
);

  logic                 hold_valid;
  logic [RAYS-1:0]      hold_entry;
  logic [SLOT_BITS-1:0] hold_index;
  logic            accept;
  logic            written;

  assign accept = node_fill_valid && node_fill_ready;
  assign written = odd && hold_valid;

  // Take a beat when the holding register is free or written now
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      node_fill_ready <= 1'b0;
    end else begin
      hold_valid <= accept || (hold_valid && !written);
      node_fill_ready <= odd ? !(accept || (hold_valid && !written)) : 1'b1;
    end
  end

  // Decode the tag on the way in, so tags without an entry select nothing
  logic hold_clock;

  clock_gate #(.SIZE(5)) u_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    write_data <= node_fill_data;
    hold_index <= node_fill_tag[SLOT_BITS-1:0];
    for (int e = 0; e < RAYS; e++) begin
      hold_entry[e] <= node_fill_tag == 8'(e);
    end
  end

  // Look up the entry of the held beat
  logic       open;
  logic       low_done;
  logic [7:0] line;

  logic [RAYS-1:0][7:0] entry_line;

  for (genvar e = 0; e < RAYS; e++) begin : g_line
    assign entry_line[e] = {entry_node[e][6:0], entry_way[e]} & {8{hold_entry[e]}};
  end

  always_comb begin
    line = '0;
    for (int e = 0; e < RAYS; e++) begin
      line = line | entry_line[e];
    end
  end

  assign open = |(hold_entry & entry_open);
  assign low_done = |(hold_entry & entry_low_done);

  // Write the low half first, then close the entry with the high half
  assign write_low = written && open && !low_done;
  assign write_high = written && open && low_done;
  assign write_address = line;
  assign fill_low = {RAYS{written}} & hold_entry & entry_open & ~entry_low_done;
  assign fill_closing = {RAYS{written}} & hold_entry & entry_open & entry_low_done;
  assign fill_complete = write_high;
  assign fill_entry = hold_index;
  assign fill_set = line[7:1];
  assign fill_way = line[0];
  assign dropped = written && !open;

endmodule
