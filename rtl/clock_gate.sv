// Clock gate wrapper

module clock_gate #(
  parameter int SIZE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Pick the ICG drive for the load
  generate
    if (SIZE <= 1) begin : g_x1
      ICGx1_ASAP7_75t_R u_icg (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(gated_clk)
      );
    end else if (SIZE == 2) begin : g_x2
      ICGx2_ASAP7_75t_R u_icg (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(gated_clk)
      );
    end else if (SIZE == 3) begin : g_x3
      ICGx3_ASAP7_75t_R u_icg (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(gated_clk)
      );
    end else if (SIZE == 4) begin : g_x4
      ICGx4_ASAP7_75t_R u_icg (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(gated_clk)
      );
    end else begin : g_x5
      ICGx5_ASAP7_75t_R u_icg (
        .CLK (clk),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(gated_clk)
      );
    end
  endgenerate

endmodule
