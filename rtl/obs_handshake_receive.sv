// Toggle handshake, receiving side

module obs_handshake_receive (
  input  logic clk,
  input  logic rst,
  input  logic peer_rst,
  input  logic request,
  output logic acknowledge,
  output logic arrived
);

  logic request_sync;
  logic clear;

  // synchronize the incoming toggle
  obs_sync_bit u_sync_request (
    .clk(clk),
    .rst(rst),
    .d(request),
    .q(request_sync)
  );

  // hold the side cleared while either domain is in reset
  assign clear = rst | peer_rst;

  // flag a new transfer for one cycle
  // The sender's held data has been stable since its toggle, so the parent
  // samples it in this cycle.
  assign arrived = ~clear & (request_sync ^ acknowledge);

  // return the toggle
  always_ff @(posedge clk) begin
    if (clear) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

endmodule
