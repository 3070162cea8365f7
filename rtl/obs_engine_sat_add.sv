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
  logic [27:0] high_up;
  logic [27:0] high_down;
  logic        at_max;
  logic        at_min;
  logic        lane_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_lower <= '0;
      lower_carry <= 1'b0;
      sum_without <= '0;
      sum_with <= '0;
      old_high <= '0;
      high_up <= '0;
      high_down <= '0;
      at_max <= 1'b0;
      at_min <= 1'b0;
      lane_sign <= 1'b0;
    end else begin
      low_lower <= lower[17:0];
      lower_carry <= lower[18];
      sum_without <= upper_without;
      sum_with <= upper_with[19:1];
      old_high <= old_sum[63:36];
      high_up <= old_sum[63:36] + 28'd1;
      high_down <= old_sum[63:36] - 28'd1;
      at_max <= old_sum[63:36] == 28'h7ff_ffff;
      at_min <= old_sum[63:36] == 28'h800_0000;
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
  // steps by -1, 0 or +1. Both steps and the limit tests are registered with
  // the halves, so the second cycle only selects.
  logic        step_up;
  logic        step_down;
  logic [27:0] high;

  assign step_up = carry & ~lane_sign;
  assign step_down = ~carry & lane_sign;
  assign high = step_up ? high_up : step_down ? high_down : old_high;

  // Detect a step past either limit
  logic overflow;

  assign overflow = (step_up & at_max) | (step_down & at_min);

  // Clamp toward the sign of the old sum
  assign new_sum = overflow ? {old_high[27], {63{~old_high[27]}}} : {high, upper[17:0], low_lower};
  assign saturated = overflow;

endmodule
