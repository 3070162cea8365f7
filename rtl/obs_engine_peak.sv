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

  // Form |C_I| + |C_Q| with each absolute value as its complement plus the
  // sign bit. The two complements and one sign bit are compressed to a
  // carry-save pair, and the other sign bit fills the free low carry bit, so
  // the next stage holds only one two-operand add.
  logic [35:0] flipped_i;
  logic [35:0] flipped_q;
  logic [35:0] increment_i;
  logic [35:0] majority;
  logic [35:0] partial_sum;
  logic [36:0] partial_carry;

  assign flipped_i = in_i ^ {36{in_i[35]}};
  assign flipped_q = in_q ^ {36{in_q[35]}};
  assign increment_i = 36'(in_i[35]);
  assign majority = (flipped_i & flipped_q) | (flipped_i & increment_i) | (flipped_q & increment_i);
  assign partial_sum = flipped_i ^ flipped_q ^ increment_i;
  assign partial_carry = {majority, in_q[35]};

  // Register the carry-save pair
  logic        pair_valid;
  logic        pair_band;
  logic [3:0]  pair_lag;
  logic [35:0] pair_sum;
  logic [36:0] pair_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_band <= 1'b0;
      pair_lag <= '0;
      pair_sum <= '0;
      pair_carry <= '0;
    end else begin
      pair_valid <= in_valid;
      pair_band <= in_band;
      pair_lag <= in_lag;
      pair_sum <= partial_sum;
      pair_carry <= partial_carry;
    end
  end

  // Add the pair
  logic        magnitude_valid;
  logic        magnitude_band;
  logic [3:0]  magnitude_lag;
  logic [36:0] magnitude;

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
      magnitude_band <= 1'b0;
      magnitude_lag <= '0;
      magnitude <= '0;
    end else begin
      magnitude_valid <= pair_valid;
      magnitude_band <= pair_band;
      magnitude_lag <= pair_lag;
      magnitude <= {1'b0, pair_sum} + pair_carry;
    end
  end

  // Compare in halves against the best so far and against the previous lag
  // The previous lag is still being decided while this compare is formed,
  // so both outcomes are kept and the next stage picks the one that holds.
  logic [36:0] best;
  logic [3:0]  best_lag;
  logic        held_valid;
  logic        held_band;
  logic [3:0]  held_lag;
  logic [36:0] held;
  logic        above_best_high;
  logic        equal_best_high;
  logic        above_best_low;
  logic        above_held_high;
  logic        equal_held_high;
  logic        above_held_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_band <= 1'b0;
      held_lag <= '0;
      held <= '0;
      above_best_high <= 1'b0;
      equal_best_high <= 1'b0;
      above_best_low <= 1'b0;
      above_held_high <= 1'b0;
      equal_held_high <= 1'b0;
      above_held_low <= 1'b0;
    end else begin
      held_valid <= magnitude_valid;
      held_band <= magnitude_band;
      held_lag <= magnitude_lag;
      held <= magnitude;
      above_best_high <= magnitude[36:18] > best[36:18];
      equal_best_high <= magnitude[36:18] == best[36:18];
      above_best_low <= magnitude[17:0] > best[17:0];
      above_held_high <= magnitude[36:18] > held[36:18];
      equal_held_high <= magnitude[36:18] == held[36:18];
      above_held_low <= magnitude[17:0] > held[17:0];
    end
  end

  // Decide in lag order, so a tie keeps the lower lag
  // A lag taken in the previous cycle is the best now, so its compare is used.
  logic        taken;
  logic        above_best;
  logic        above_held;
  logic        take;
  logic [3:0]  winner;

  assign above_best = above_best_high | (equal_best_high & above_best_low);
  assign above_held = above_held_high | (equal_held_high & above_held_low);
  assign take = (held_lag == 4'd0) | (taken ? above_held : above_best);
  assign winner = take ? held_lag : best_lag;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      best <= '0;
      best_lag <= '0;
      measured_lag0 <= '0;
      measured_lag1 <= '0;
    end else begin
      taken <= held_valid & take;
      if (held_valid) begin
        if (take) begin
          best <= held;
          best_lag <= held_lag;
        end
        if (held_lag == 4'(LAGS - 1)) begin
          if (held_band) begin
            measured_lag1 <= winner;
          end else begin
            measured_lag0 <= winner;
          end
        end
      end
    end
  end

  assign busy = pair_valid | magnitude_valid | held_valid;

endmodule
