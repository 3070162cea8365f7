// Coefficient stream

module obs_coef_out
  import obs_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          start,
  output logic          done,
  input  logic [1535:0] coef,

  output logic          coef_valid,
  input  logic          coef_ready,
  output logic          coef_last,
  output logic [63:0]   coef_data
);

  localparam logic [4:0] LAST_BEAT = 5'(COEF_BEATS - 1);

  logic        sending;
  logic        draining;
  logic [4:0]  beat;
  logic        push;
  logic        push_last;
  logic        skid_ready;
  logic [64:0] beat_word;

  assign push = sending & skid_ready;
  assign push_last = beat == LAST_BEAT;

  // walk the 24 coefficients
  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      draining <= 1'b0;
      beat <= 5'd0;
    end else begin
      if (start) begin
        sending <= 1'b1;
        beat <= 5'd0;
      end else if (push) begin
        beat <= beat + 5'd1;
        if (push_last) begin
          sending <= 1'b0;
          draining <= 1'b1;
        end
      end
      if (done) begin
        draining <= 1'b0;
      end
    end
  end

  // select the coefficient word, band 0 first
  assign beat_word = {push_last, coef[64*beat +: 64]};

  obs_skid #(
    .WIDTH(65)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(sending),
    .in_ready(skid_ready),
    .in_ready_next(),
    .in_data(beat_word),
    .out_valid(coef_valid),
    .out_ready(coef_ready),
    .out_data({coef_last, coef_data})
  );

  // finish once the last beat has left the skid buffer
  assign done = draining & ~coef_valid;

endmodule
