// APB master

module apb_master (
  input  logic        clk,
  input  logic        rst_n,

  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 400;

  bit busy = 1'b0;
  int wait_states = 0;
  realtime ready_time;
  int errors = 0;
  string first_error;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void report(string text);
    $display("[%0t] ERROR apb: %s", $realtime, text);
    if (errors == 0) begin
      first_error = text;
    end
    errors++;
  endfunction

  // Check pready against the bus and the reset
  int reset_cycles = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1 && (pready || pslverr || prdata != 0)) begin
        report($sformatf("pready %0b pslverr %0b prdata %08h while apb_rst_n is low", pready, pslverr, prdata));
      end
    end else begin
      reset_cycles = 0;
      if (pready && !(psel && penable)) begin
        report("pready high without an access");
      end
    end
  end

  // Run one transfer; an APB reset aborts it, as it would abort a real master
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, output logic aborted);
    int waited;

    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;

    // Wait for the bus
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
    end
    busy = 1'b1;

    // Drive the setup phase
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;

    // Enter the access phase
    @(negedge clk);
    penable = 1'b1;

    // Wait for pready; it is registered, so it holds until the completing edge
    waited = 0;
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        wait_states = waited + 1;
        ready_time = $realtime;
        if (error && rdata != 0) begin
          report($sformatf("prdata %08h with pslverr at address 0x%03h", rdata, address));
        end
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        report($sformatf("no pready within %0d cycles at address 0x%03h", TIMEOUT_CYCLES, address));
        aborted = 1'b1;
        break;
      end
    end

    // Release the bus after the completing edge
    if (!aborted) begin
      @(negedge clk);
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'($urandom());
    pwdata = $urandom();
    busy = 1'b0;
  endtask

  // Open a read, note the edge that raises pready, and hold psel and penable over the next edge whatever the reset
  // does, as a master whose own reset is synchronous would
  event ready_raised;

  task automatic read_held(input logic [11:0] address);
    int waited = 0;

    @(negedge clk);
    while (busy) begin
      @(negedge clk);
    end
    busy = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge clk);
    penable = 1'b1;

    // Sample pready just after each edge
    do begin
      @(posedge clk);
      #100ps;
      waited++;
    end while (!pready && waited < TIMEOUT_CYCLES);
    if (!pready) begin
      report($sformatf("no pready within %0d cycles at address 0x%03h", TIMEOUT_CYCLES, address));
    end
    ready_time = $realtime;
    ->ready_raised;

    @(posedge clk);
    #100ps;
    psel = 1'b0;
    penable = 1'b0;
    paddr = 12'($urandom());
    busy = 1'b0;
  endtask

  // Hold an access open for a number of cycles, whatever the reset does
  task automatic hold_access(input logic [11:0] address, input int cycles);
    @(negedge clk);
    while (busy) begin
      @(negedge clk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge clk);
    penable = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
    end
    psel = 1'b0;
    penable = 1'b0;
  endtask

endmodule
