// Correlation peak search

module obs_engine_peak
  import obs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_band,
  input  logic [3:0]  in_lag,
  input  logic [35:0] in_i,
  input  logic [35:0] in_q,

  output logic        busy,
  output logic [3:0]  measured_lag0,
  output logic [3:0]  measured_lag1
);

  // Magnitude |C_I| + |C_Q|, each absolute value as its complement plus the
  // sign bit so that one adder does the whole sum
  logic        magnitude_valid;
  logic        magnitude_band;
  logic [3:0]  magnitude_lag;
  logic [36:0] magnitude;
  logic [35:0] flipped_i;
  logic [35:0] flipped_q;

  assign flipped_i = in_i ^ {36{in_i[35]}};
  assign flipped_q = in_q ^ {36{in_q[35]}};

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
      magnitude_band <= 1'b0;
      magnitude_lag <= '0;
      magnitude <= '0;
    end else begin
      magnitude_valid <= in_valid;
      magnitude_band <= in_band;
      magnitude_lag <= in_lag;
      magnitude <= {1'b0, flipped_i} + {1'b0, flipped_q} + 37'(in_i[35]) + 37'(in_q[35]);
    end
  end

  // Compare in lag order, so a tie keeps the lower lag
  logic [36:0] best;
  logic [3:0]  best_lag;
  logic        take;
  logic [3:0]  winner;

  assign take = (magnitude_lag == 4'd0) | (magnitude > best);
  assign winner = take ? magnitude_lag : best_lag;

  always_ff @(posedge clk) begin
    if (rst) begin
      best <= '0;
      best_lag <= '0;
      measured_lag0 <= '0;
      measured_lag1 <= '0;
    end else if (magnitude_valid) begin
      if (take) begin
        best <= magnitude;
        best_lag <= magnitude_lag;
      end
      if (magnitude_lag == 4'(LAGS - 1)) begin
        if (magnitude_band) begin
          measured_lag1 <= winner;
        end else begin
          measured_lag0 <= winner;
        end
      end
    end
  end

  assign busy = magnitude_valid;

endmodule
