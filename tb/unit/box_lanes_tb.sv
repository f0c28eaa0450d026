// Box-test lanes unit bench

`timescale 1ns/1ps

module box_lanes_tb;

  localparam int MAX_CASES = 16384;
  localparam int CULL_OFFSET = 7;
  localparam int TIMEOUT = 64;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [511:0] in_node = '0;
  logic [95:0]  in_origin = '0;
  logic [95:0]  in_invdir = '0;
  logic [31:0]  in_tmin = '0;
  logic [31:0]  cull_tmax = '0;
  logic         out_valid;
  logic [31:0]  out_child_base;
  logic [2:0]   out_int_count;
  logic [17:0]  out_int_child;
  logic [2:0]   out_leaf_count;
  logic [17:0]  out_leaf_child;
  logic [47:0]  out_leaf_type;

  logic [911:0] cases [MAX_CASES];
  logic [31:0]  count_file [1];
  logic [31:0]  tmax_at [int];
  int           pending_case [$];
  int           pending_cycle [$];
  int           case_count;
  int           sent = 0;
  int           checked = 0;
  int           dropped = 0;
  int           errors = 0;
  int           cycle = 0;
  int           idle = 0;
  int           out_offset;
  int           reset_at;
  string        case_dir;

  always #0.5 clk = ~clk;

  box_lanes dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_node       (in_node),
    .in_origin     (in_origin),
    .in_invdir     (in_invdir),
    .in_tmin       (in_tmin),
    .cull_tmax     (cull_tmax),
    .out_valid     (out_valid),
    .out_child_base(out_child_base),
    .out_int_count (out_int_count),
    .out_int_child (out_int_child),
    .out_leaf_count(out_leaf_count),
    .out_leaf_child(out_leaf_child),
    .out_leaf_type (out_leaf_type)
  );

  // Compare one pass with its expected result
  task automatic check_pass(input int number, input int issued);
    logic [143:0] expect_word;
    logic [143:0] got_word;
    expect_word = cases[number][143:0];
    got_word = {out_child_base, 1'b0, out_int_count, 1'b0, out_leaf_count,
                6'd0, out_int_child, 6'd0, out_leaf_child, out_leaf_type, 8'd0};
    if (cycle - issued != out_offset) begin
      errors++;
      $display("LATENCY case %0d: issued in cycle %0d, result in cycle %0d", number, issued, cycle);
    end else if (got_word !== expect_word) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH case %0d: got int %0d %h leaf %0d %h types %h, expected int %0d %h leaf %0d %h types %h",
                 number, out_int_count, out_int_child, out_leaf_count, out_leaf_child, out_leaf_type,
                 expect_word[110:108], expect_word[97:80], expect_word[106:104], expect_word[73:56],
                 expect_word[55:8]);
        $display("  inputs %h", cases[number][911:144]);
      end
    end
    checked++;
  endtask

  // Reset with passes in flight; their results must never appear
  task automatic reset_in_flight();
    repeat (3) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_node = cases[sent][655:144];
      in_origin = cases[sent][751:656];
      in_invdir = cases[sent][847:752];
      in_tmin = cases[sent][879:848];
      @(negedge clk);
      in_valid = 1'b0;
    end
    repeat (2) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    dropped += pending_case.size();
    pending_case.delete();
    pending_cycle.delete();
    $display("box_lanes_tb: reset at cycle %0d with passes in flight", cycle);
  endtask

  // Count cycles and answer the cull read of the pass in C12
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    cull_tmax <= tmax_at.exists(cycle) ? tmax_at[cycle] : 32'hDEAD_BEEF;
  end

  // Check results in order of issue
  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (pending_case.size() == 0) begin
        errors++;
        $display("UNEXPECTED result in cycle %0d", cycle);
      end else begin
        check_pass(pending_case.pop_front(), pending_cycle.pop_front());
      end
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/box_unit";
    end
    $readmemh({case_dir, "/count.hex"}, count_file);
    case_count = count_file[0];
    if (case_count <= 0 || case_count > MAX_CASES) begin
      $display("FAIL: bad case count %0d", case_count);
      $finish;
    end
    $readmemh({case_dir, "/cases.hex"}, cases);
    $display("box_lanes_tb: %0d cases from %s", case_count, case_dir);
    out_offset = dut.LATENCY + 1;
    reset_at = case_count / 2;

    repeat (4) @(posedge clk);
    rst = 1'b0;
    @(posedge clk);

    // Issue a pass every second cycle, with random gaps
    while (sent < case_count) begin
      if (sent == reset_at) begin
        reset_in_flight();
      end
      @(negedge clk);
      in_valid = 1'b1;
      tmax_at[cycle + CULL_OFFSET] = cases[sent][911:880];
      in_tmin = cases[sent][879:848];
      in_invdir = cases[sent][847:752];
      in_origin = cases[sent][751:656];
      in_node = cases[sent][655:144];
      pending_case.push_back(sent);
      pending_cycle.push_back(cycle);
      sent++;
      if (sent % 1000 == 0) begin
        $display("box_lanes_tb: %0d passes issued, %0d checked, %0d mismatches", sent, checked, errors);
      end
      @(negedge clk);
      in_valid = 1'b0;
      in_node = '0;
      if ($urandom_range(0, 7) == 0) begin
        repeat ($urandom_range(1, 5)) @(negedge clk);
      end
    end

    while (checked + dropped < sent && idle < TIMEOUT) begin
      @(posedge clk);
      idle++;
    end

    if (checked + dropped != sent) begin
      $display("FAIL: %0d passes issued, %0d results seen, %0d dropped by reset", sent, checked, dropped);
    end else if (errors != 0) begin
      $display("FAIL: %0d of %0d passes mismatched", errors, checked);
    end else begin
      $display("PASS: %0d passes matched the reference model, %0d dropped by reset", checked, dropped);
    end
    $finish;
  end

endmodule
