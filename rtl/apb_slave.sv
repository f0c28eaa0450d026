// APB slave, apb_clk domain

module apb_slave #(
  parameter int RAYS = 24
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req,
  output logic        req_write,
  output logic [3:0]  req_index,
  output logic [31:0] req_wdata,
  input  logic        ack_async,
  input  logic [31:0] rdata_async,
  input  logic        core_rst_async
);

  localparam logic [31:0] ID_VALUE = {16'h5254, 8'h01, 8'(RAYS)};
  localparam int LAST_INDEX = 12;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_LOW
  } state_t;

  state_t state;
  logic   ack;
  logic   core_in_reset;
  logic   access;
  logic   mapped;
  logic   is_id;

  // Synchronize the core side
  sync_2ff u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d  (ack_async),
    .q  (ack)
  );

  sync_2ff u_core_reset_sync (
    .clk(clk),
    .rst(rst),
    .d  (core_rst_async),
    .q  (core_in_reset)
  );

  // Decode the access phase
  assign access = psel && penable && !pready;
  assign mapped = (paddr[11:6] == 6'd0) && (int'(paddr[5:2]) <= LAST_INDEX);
  assign is_id = (paddr[5:2] == 4'd0);

  // Complete accesses and run the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;

      case (state)
        IDLE: begin
          if (access) begin
            if (!mapped) begin
              pready <= 1'b1;
              pslverr <= 1'b1;
            end else if (is_id) begin
              pready <= 1'b1;
            end else if (core_in_reset) begin
              pready <= 1'b1;
              pslverr <= 1'b1;
            end else begin
              req <= 1'b1;
              state <= WAIT_ACK;
            end
          end
        end

        WAIT_ACK: begin
          if (ack) begin
            req <= 1'b0;
            pready <= 1'b1;
            state <= WAIT_LOW;
          end else if (core_in_reset) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= WAIT_LOW;
          end
        end

        default: begin
          if (!ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request fields while req is high
  always_ff @(posedge clk) begin
    if (state == IDLE && access) begin
      req_write <= pwrite;
      req_index <= paddr[5:2];
      req_wdata <= pwdata;
    end
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (rst) begin
      prdata <= 32'd0;
    end else if (state == IDLE && access && mapped && is_id) begin
      prdata <= ID_VALUE;
    end else if (state == WAIT_ACK && ack) begin
      prdata <= rdata_async;
    end else if (access) begin
      prdata <= 32'd0;
    end
  end

endmodule
