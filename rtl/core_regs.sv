// Configuration and counters, core_clk domain

module core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        req_async,
  input  logic        req_write,
  input  logic [3:0]  req_index,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  output logic        cfg_enable,
  output logic [31:0] cfg_root,
  output logic        root_pending,
  output logic        cache_flush,
  input  logic        tile_empty,
  input  logic [5:0]  slots_in_use,

  input  logic        ev_ray_done,
  input  logic        ev_visit,
  input  logic        ev_miss,
  input  logic        ev_leaf_out,
  input  logic [2:0]  ev_stack_drop,
  input  logic        ev_restart,
  input  logic        ev_trail_error,
  input  logic        ev_leaf_error,
  input  logic        ev_dropped_fill,
  input  logic        ev_bad_ray
);

  localparam int COUNTERS = 9;

  logic        req;
  logic        start;
  logic        write_control;
  logic        write_root;
  logic [31:0] root_written;
  logic [31:0] read_value;
  logic [31:0] count [COUNTERS];
  logic [2:0]  increment [COUNTERS];
  logic        count_clk [COUNTERS];
  logic        rdata_clk;

  // Synchronize the request
  sync_2ff u_req_sync (
    .clk(clk),
    .rst(rst),
    .d  (req_async),
    .q  (req)
  );

  // Decode a new request
  assign start = req && !ack;
  assign write_control = start && req_write && (req_index == 4'd1);
  assign write_root = start && req_write && (req_index == 4'd2);

  // Acknowledge, four-phase
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (start) begin
      ack <= 1'b1;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  // Write control and root
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
    end else if (write_control) begin
      cfg_enable <= req_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_written <= 32'd0;
    end else if (write_root) begin
      root_written <= req_wdata;
    end
  end

  // Apply a new root on an empty tile
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_root <= 32'd0;
      root_pending <= 1'b0;
      cache_flush <= 1'b0;
    end else begin
      cache_flush <= 1'b0;

      if (write_root) begin
        root_pending <= 1'b1;
      end else if (root_pending && tile_empty) begin
        cfg_root <= root_written;
        root_pending <= 1'b0;
        cache_flush <= 1'b1;
      end
    end
  end

  // Map events to counters
  assign increment[0] = {2'd0, ev_ray_done};
  assign increment[1] = {2'd0, ev_visit};
  assign increment[2] = {2'd0, ev_miss};
  assign increment[3] = {2'd0, ev_leaf_out};
  assign increment[4] = ev_stack_drop;
  assign increment[5] = {2'd0, ev_restart};
  assign increment[6] = {2'd0, ev_trail_error} + {2'd0, ev_leaf_error};
  assign increment[7] = {2'd0, ev_dropped_fill};
  assign increment[8] = {2'd0, ev_bad_ray};

  // Count events, each counter gated by its event
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    clock_gate #(.SIZE(5)) u_count_gate (
      .clk        (clk),
      .enable     (rst || (increment[index] != 3'd0)),
      .test_enable(scan_en),
      .gated_clk  (count_clk[index])
    );

    logic [31:0] value;

    always_ff @(posedge count_clk[index]) begin
      if (rst) begin
        value <= 32'd0;
      end else begin
        value <= value + 32'(increment[index]);
      end
    end

    assign count[index] = value;
  end

  // Select the snapshot
  always_comb begin
    case (req_index)
      4'd1: read_value = {31'd0, cfg_enable};
      4'd2: read_value = root_written;
      4'd3: read_value = {18'd0, slots_in_use, 7'd0, root_pending};
      4'd4: read_value = count[0];
      4'd5: read_value = count[1];
      4'd6: read_value = count[2];
      4'd7: read_value = count[3];
      4'd8: read_value = count[4];
      4'd9: read_value = count[5];
      4'd10: read_value = count[6];
      4'd11: read_value = count[7];
      4'd12: read_value = count[8];
      default: read_value = 32'd0;
    endcase
  end

  // Hold the snapshot for the APB side
  clock_gate #(.SIZE(5)) u_rdata_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

endmodule
