// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst,
  output logic rst_synced
);

  logic first;
  logic synced;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first <= 1'b1;
      synced <= 1'b1;
    end else begin
      first <= 1'b0;
      synced <= first;
    end
  end

  // Drive reset from the pin in test mode so scan controls it
  assign rst = test_mode ? !rst_n_async : synced;

  // Give the synchronized reset alone to the handshake outputs
  // The bypass would make a path from the reset pin to the outputs in test mode.
  assign rst_synced = synced;

endmodule
