// Saturating sum update

module obs_engine_sat_add (
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] old_sum,
  input  logic [35:0] lane_sum,

  output logic [63:0] new_sum,
  output logic        saturated
);

  // Split the low 36 bits into two 18-bit halves. The upper half is added
  // for both values of the carry between the halves, and the second cycle
  // picks one, so no add spans more than 18 bits.
  logic [18:0] lower;
  logic [18:0] upper_without;
  logic [19:0] upper_with;

  assign lower = {1'b0, old_sum[17:0]} + {1'b0, lane_sum[17:0]};
  assign upper_without = {1'b0, old_sum[35:18]} + {1'b0, lane_sum[35:18]};
  assign upper_with = {1'b0, old_sum[35:18], 1'b1} + {1'b0, lane_sum[35:18], 1'b1};

  // Register the halves
  logic [17:0] low_lower;
  logic        lower_carry;
  logic [18:0] sum_without;
  logic [18:0] sum_with;
  logic [27:0] old_high;
  logic        lane_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_lower <= '0;
      lower_carry <= 1'b0;
      sum_without <= '0;
      sum_with <= '0;
      old_high <= '0;
      lane_sign <= 1'b0;
    end else begin
      low_lower <= lower[17:0];
      lower_carry <= lower[18];
      sum_without <= upper_without;
      sum_with <= upper_with[19:1];
      old_high <= old_sum[63:36];
      lane_sign <= lane_sum[35];
    end
  end

  // Pick the upper half by the carry between the halves
  logic [18:0] upper;
  logic        carry;

  assign upper = lower_carry ? sum_with : sum_without;
  assign carry = upper[18];

  // Step the upper 28 bits
  // Above bit 35 the addend is only copies of the lane sign, so the old sum
  // steps by -1, 0 or +1. Both steps are formed alongside the carry pick.
  logic        step_up;
  logic        step_down;
  logic [27:0] high_up;
  logic [27:0] high_down;
  logic [27:0] high;

  assign step_up = carry & ~lane_sign;
  assign step_down = ~carry & lane_sign;
  assign high_up = old_high + 28'd1;
  assign high_down = old_high - 28'd1;
  assign high = step_up ? high_up : step_down ? high_down : old_high;

  // Detect a step past either limit
  logic at_max;
  logic at_min;
  logic overflow;

  assign at_max = old_high == 28'h7ff_ffff;
  assign at_min = old_high == 28'h800_0000;
  assign overflow = (step_up & at_max) | (step_down & at_min);

  // Clamp toward the sign of the old sum
  assign new_sum = overflow ? {old_high[27], {63{~old_high[27]}}} : {high, upper[17:0], low_lower};
  assign saturated = overflow;

endmodule
