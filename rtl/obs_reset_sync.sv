// Reset synchronizer

module obs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  // sample the raw pin
  // The chain has no reset of its own because it makes the reset. Holding the
  // pin low for two edges fills it with zeros from any start state.
  obs_sync_bit #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_sync_reset (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(released)
  );

  assign rst = ~released;

endmodule
