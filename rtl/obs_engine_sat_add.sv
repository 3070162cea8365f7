// Saturating sum update

module obs_engine_sat_add (
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] old_sum,
  input  logic [35:0] lane_sum,

  output logic [63:0] new_sum,
  output logic        saturated
);

  // Add the low 36 bits in the first cycle. Above them the addend is only
  // copies of the lane sign, so the upper 28 bits of the old sum step by -1,
  // 0 or +1, and that step and the clamp follow in the second cycle.
  logic [35:0] low;
  logic        carry;
  logic [27:0] old_high;
  logic        lane_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      low <= '0;
      carry <= 1'b0;
      old_high <= '0;
      lane_sign <= 1'b0;
    end else begin
      {carry, low} <= {1'b0, old_sum[35:0]} + {1'b0, lane_sum};
      old_high <= old_sum[63:36];
      lane_sign <= lane_sum[35];
    end
  end

  // Step the upper bits
  logic        step_up;
  logic        step_down;
  logic [27:0] high;

  assign step_up = carry & ~lane_sign;
  assign step_down = ~carry & lane_sign;
  assign high = old_high + {{27{step_down}}, step_up | step_down};

  // Detect a step past either limit
  logic at_max;
  logic at_min;
  logic overflow;

  assign at_max = old_high == 28'h7ff_ffff;
  assign at_min = old_high == 28'h800_0000;
  assign overflow = (step_up & at_max) | (step_down & at_min);

  // Clamp toward the sign of the old sum
  assign new_sum = overflow ? {old_high[27], {63{~old_high[27]}}} : {high, low};
  assign saturated = overflow;

endmodule
