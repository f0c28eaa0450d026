// APB crossing unit bench

`timescale 1ns/1ps

module apb_unit_tb;

  logic        apb_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_rst;
  logic        core_rst;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        req;
  logic        req_write;
  logic [3:0]  req_index;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] rdata;
  logic        cfg_enable;
  logic [31:0] cfg_root;
  logic        root_pending;
  logic        cache_flush;
  logic        tile_empty = 1'b0;
  logic        ev_visit = 1'b0;
  int          errors = 0;
  logic [31:0] value;
  logic        error_flag;

  always #2.5 apb_clk = ~apb_clk;
  always #0.46875 core_clk = ~core_clk;

  reset_sync u_apb_reset (.clk(apb_clk), .rst_n_async(apb_rst_n), .test_mode(1'b0), .rst(apb_rst));
  reset_sync u_core_reset (.clk(core_clk), .rst_n_async(core_rst_n), .test_mode(1'b0), .rst(core_rst));

  apb_slave #(.RAYS(24)) u_apb (
    .clk(apb_clk), .rst(apb_rst),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .req(req), .req_write(req_write), .req_index(req_index), .req_wdata(req_wdata),
    .ack_async(ack), .rdata_async(rdata), .core_rst_async(core_rst)
  );

  core_regs u_regs (
    .clk(core_clk), .rst(core_rst), .scan_en(1'b0),
    .req_async(req), .req_write(req_write), .req_index(req_index), .req_wdata(req_wdata),
    .ack(ack), .rdata(rdata),
    .cfg_enable(cfg_enable), .cfg_root(cfg_root), .root_pending(root_pending), .cache_flush(cache_flush),
    .tile_empty(tile_empty), .slots_in_use(6'd3),
    .ev_ray_done(1'b0), .ev_visit(ev_visit), .ev_miss(1'b0), .ev_leaf_out(1'b0), .ev_stack_drop(3'd0),
    .ev_restart(1'b0), .ev_trail_error(1'b0), .ev_leaf_error(1'b0), .ev_dropped_fill(1'b0), .ev_bad_ray(1'b0)
  );

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int cycles;
    @(posedge apb_clk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge apb_clk);
    penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (!pready && cycles < 100);
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    if (cycles >= 100) begin
      $display("apb access to %h timed out", address);
      errors++;
    end
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h want %h", what, got, want);
      errors++;
    end else begin
      $display("ok   %s = %h", what, got);
    end
  endtask

  initial begin
    #40 apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #20;

    // Check ID and an unmapped address
    access(1'b0, 12'h000, 32'd0, value, error_flag);
    expect_value("ID", value, 32'h5254_0118);
    access(1'b0, 12'h040, 32'd0, value, error_flag);
    expect_value("unmapped error", {31'd0, error_flag}, 32'd1);

    // Write and read back control and root
    access(1'b1, 12'h004, 32'd1, value, error_flag);
    expect_value("CONTROL write error", {31'd0, error_flag}, 32'd0);
    access(1'b0, 12'h004, 32'd0, value, error_flag);
    expect_value("CONTROL", value, 32'd1);
    access(1'b1, 12'h008, 32'h0000_1000, value, error_flag);
    access(1'b0, 12'h00C, 32'd0, value, error_flag);
    expect_value("STATUS pending", value, 32'h0000_0301);
    expect_value("root not yet applied", cfg_root, 32'd0);
    tile_empty = 1'b1;
    #10;
    expect_value("root applied", cfg_root, 32'h0000_1000);
    access(1'b0, 12'h00C, 32'd0, value, error_flag);
    expect_value("STATUS idle", value, 32'h0000_0300);

    // Count visits
    @(posedge core_clk);
    #0.1 ev_visit = 1'b1;
    repeat (5) @(posedge core_clk);
    #0.1 ev_visit = 1'b0;
    access(1'b0, 12'h014, 32'd0, value, error_flag);
    expect_value("NODE_VISITS", value, 32'd5);

    // Access during a core reset
    core_rst_n = 1'b0;
    #30;
    access(1'b0, 12'h014, 32'd0, value, error_flag);
    expect_value("error in core reset", {31'd0, error_flag}, 32'd1);
    access(1'b0, 12'h000, 32'd0, value, error_flag);
    expect_value("ID in core reset", value, 32'h5254_0118);
    core_rst_n = 1'b1;
    #20;
    access(1'b0, 12'h014, 32'd0, value, error_flag);
    expect_value("counter after core reset", value, 32'd0);
    expect_value("error after core reset", {31'd0, error_flag}, 32'd0);
    access(1'b0, 12'h004, 32'd0, value, error_flag);
    expect_value("CONTROL after core reset", value, 32'd0);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
