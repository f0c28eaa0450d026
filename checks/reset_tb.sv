// Reset check testbench

`timescale 1ns/1fs

module reset_tb;

  localparam real CORE_HALF = 0.46875;
  localparam real APB_HALF = 2.5;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 40;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic ray_in_valid;
  logic ray_in_ready;
  logic [287:0] ray_in_data;
  logic node_req_valid;
  logic node_req_ready;
  logic [31:0] node_req_index;
  logic [7:0] node_req_tag;
  logic node_fill_valid;
  logic node_fill_ready;
  logic [255:0] node_fill_data;
  logic [7:0] node_fill_tag;
  logic leaf_out_valid;
  logic leaf_out_ready;
  logic [31:0] leaf_out_node;
  logic [31:0] leaf_out_tmax;
  logic [7:0] leaf_out_type;
  logic [7:0] leaf_out_slot;
  logic leaf_res_valid;
  logic leaf_res_hit;
  logic [31:0] leaf_res_tmax;
  logic [7:0] leaf_res_slot;
  logic [7:0] leaf_res_type;
  logic ray_done_valid;
  logic ray_done_ready;
  logic [23:0] ray_done_id;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  rtt_tile dut (.*);

  always #(CORE_HALF) core_clk = !core_clk;
  always #(APB_HALF) apb_clk = !apb_clk;

  // Check the control outputs of each domain once its reset has acted
  bit check_core = 1'b0;
  bit check_apb = 1'b0;
  int faults = 0;
  int samples = 0;

  task automatic report(input string name, input string value);
    faults++;
    if (faults <= 20) begin
      $display("FAULT %0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (check_core) begin
      samples++;
      if ($isunknown(ray_in_ready)) report("ray_in_ready", $sformatf("%b", ray_in_ready));
      if ($isunknown(node_req_valid)) report("node_req_valid", $sformatf("%b", node_req_valid));
      if ($isunknown(node_fill_ready)) report("node_fill_ready", $sformatf("%b", node_fill_ready));
      if ($isunknown(leaf_out_valid)) report("leaf_out_valid", $sformatf("%b", leaf_out_valid));
      if ($isunknown(ray_done_valid)) report("ray_done_valid", $sformatf("%b", ray_done_valid));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge apb_clk) begin
    if (check_apb) begin
      samples++;
      if ($isunknown(apb_pready)) report("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report("apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(apb_prdata)) report("apb_prdata", $sformatf("%b", apb_prdata));
    end
  end

  // Drive the neighbours quiet, with payloads left unknown
  task automatic quiet_core;
    ray_in_valid = 1'b0;
    node_fill_valid = 1'b0;
    leaf_res_valid = 1'b0;
    node_req_ready = 1'b1;
    leaf_out_ready = 1'b1;
    ray_done_ready = 1'b1;
  endtask

  task automatic quiet_apb;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // Run one APB access and check its answer
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < TIMEOUT_CYCLES);
    if (apb_pready !== 1'b1) begin
      $display("FAULT %0.3f ns: no apb_pready after %0d cycles at 0x%03h", $realtime, waits, address);
      faults++;
    end else begin
      $display("apb %s 0x%03h: pslverr %b prdata 0x%08h after %0d waits", write ? "write" : "read ", address,
               apb_pslverr, apb_prdata, waits - 1);
    end
    #0.1;
    quiet_apb();
  endtask

  // Assert both resets from an unknown start, as at power-up
  task automatic power_up;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(4 * CORE_HALF);
    quiet_core();
    quiet_apb();
    fork
      begin
        repeat (2) @(posedge core_clk);
        check_core = 1'b1;
      end
      begin
        repeat (2) @(posedge apb_clk);
        check_apb = 1'b1;
      end
    join
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("both resets released at %0.3f ns", $realtime);
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic core_reset_alone;
    $display("core reset asserted at %0.3f ns", $realtime);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    $display("core reset released at %0.3f ns", $realtime);
  endtask

  task automatic apb_reset_alone;
    $display("APB reset asserted at %0.3f ns", $realtime);
    apb_rst_n = 1'b0;
    quiet_apb();
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #0.1;
    apb_rst_n = 1'b1;
    $display("APB reset released at %0.3f ns", $realtime);
  endtask

  // Start with every input unknown
  initial begin
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "both";
    end
    $display("scenario %s", scenario);
    #1;
    power_up();

    // Enable intake and read the status back
    apb_access(1'b1, 12'h004, 32'h1);
    apb_access(1'b0, 12'h00c, 'x);

    if (scenario == "core") begin
      // Reset the core in the middle of a core-register read
      fork
        apb_access(1'b0, 12'h00c, 'x);
        begin
          repeat (3) @(posedge apb_clk);
          core_reset_alone();
        end
      join
      repeat (8) @(posedge apb_clk);
      apb_access(1'b0, 12'h004, 'x);
    end else if (scenario == "apb") begin
      // Reset the APB side in the middle of a core-register write
      fork : write_access
        apb_access(1'b1, 12'h008, 32'h100);
        begin
          repeat (3) @(posedge apb_clk);
          disable write_access;
        end
      join
      apb_reset_alone();
      repeat (2) @(posedge apb_clk);
      apb_access(1'b0, 12'h008, 'x);
    end else if (scenario != "both") begin
      $display("FAULT unknown scenario %s", scenario);
      faults++;
    end

    repeat (100) @(posedge core_clk);
    $display("outputs: ray_in_ready %b node_req_valid %b node_fill_ready %b leaf_out_valid %b ray_done_valid %b",
             ray_in_ready, node_req_valid, node_fill_ready, leaf_out_valid, ray_done_valid);
    if (faults == 0 && samples > 0) begin
      $display("RESET CHECK PASS %s: %0d samples", scenario, samples);
    end else begin
      $display("RESET CHECK FAIL %s: %0d faults in %0d samples", scenario, faults, samples);
    end
    $finish;
  end

endmodule
