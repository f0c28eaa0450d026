// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic first;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first <= 1'b1;
      rst <= 1'b1;
    end else begin
      first <= 1'b0;
      rst <= first;
    end
  end

endmodule
