// Toggle handshake, sending side

module obs_handshake_send (
  input  logic clk,
  input  logic rst,
  input  logic peer_rst,
  input  logic start,
  output logic ready,
  output logic busy,
  output logic request,
  input  logic acknowledge
);

  logic acknowledge_sync;
  logic clear;

  // synchronize the returned toggle
  obs_sync_bit u_sync_acknowledge (
    .clk(clk),
    .rst(rst),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // hold the side cleared while either domain is in reset
  assign clear = rst | peer_rst;

  assign busy = request ^ acknowledge_sync;
  assign ready = ~clear & ~busy;

  // toggle the request for each transfer
  always_ff @(posedge clk) begin
    if (clear) begin
      request <= 1'b0;
    end else if (start & ready) begin
      request <= ~request;
    end
  end

endmodule
