// Node cache request queue

module cache_request_queue #(
  parameter int RAYS = 24,
  parameter int SLOT_BITS = $clog2(RAYS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [SLOT_BITS-1:0]  push_entry,
  input  logic [RAYS-1:0][31:0] entry_node,

  output logic                  node_req_valid,
  input  logic                  node_req_ready,
  output logic [31:0]           node_req_index,
  output logic [7:0]            node_req_tag
);

  localparam int COUNT_BITS = $clog2(RAYS + 1);

  logic [SLOT_BITS-1:0]  queue [RAYS];
  logic [SLOT_BITS-1:0]  head;
  logic [SLOT_BITS-1:0]  head_next;
  logic [SLOT_BITS-1:0]  tail;
  logic [COUNT_BITS-1:0] count;
  logic                  load;
  logic [SLOT_BITS-1:0]  head_entry;
  logic [SLOT_BITS-1:0]  port_tag;

  // Load the port register when it is empty or taken
  assign load = (!node_req_valid || node_req_ready) && count != '0;
  assign head_next = head == SLOT_BITS'(RAYS - 1) ? '0 : head + SLOT_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      node_req_valid <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail == SLOT_BITS'(RAYS - 1) ? '0 : tail + SLOT_BITS'(1);
      end
      if (load) begin
        head <= head_next;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(load);
      node_req_valid <= load || (node_req_valid && !node_req_ready);
    end
  end

  // Keep the head entry in a register so the port reads one mux deep
  always_ff @(posedge clk) begin
    if (count == '0 || (load && count == COUNT_BITS'(1))) begin
      head_entry <= push_entry;
    end else if (load) begin
      head_entry <= queue[head_next];
    end
  end

  // Store entry numbers in allocation order
  logic queue_clock;

  clock_gate #(.SIZE(3)) u_queue_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    queue[tail] <= push_entry;
  end

  // Drive the request port from a register
  logic port_clock;

  clock_gate #(.SIZE(4)) u_port_gate (
    .clk        (clk),
    .enable     (load || rst),
    .test_enable(scan_en),
    .gated_clk  (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (rst) begin
      node_req_index <= '0;
      port_tag <= '0;
    end else begin
      node_req_index <= entry_node[head_entry];
      port_tag <= head_entry;
    end
  end

  // Tie the tag bits above SLOT_BITS to 0
  assign node_req_tag = 8'(port_tag);

  // Never overflow the queue
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push || count != COUNT_BITS'(RAYS));
    end
  end

endmodule
