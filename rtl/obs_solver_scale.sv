// Solver rounding shifter

module obs_solver_scale (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [63:0] value,
  input  logic [6:0]  shift,
  input  logic        wide,
  output logic        out_valid,
  output logic [31:0] result
);

  // Register the operands
  // The shifter starts from registers, because the solver's operand select
  // and the 65-bit shift do not fit one cycle together after placement.
  // Counts above 64 give the same zero.
  logic        operand_valid;
  logic        operand_wide;
  logic [6:0]  count;
  logic [63:0] operand;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_wide <= 1'b0;
      count <= '0;
      operand <= '0;
    end else begin
      operand_valid <= in_valid;
      if (in_valid) begin
        operand_wide <= wide;
        count <= (shift > 7'd64) ? 7'd64 : shift;
        operand <= value;
      end
    end
  end

  // Shift twice the value, so that adding one and halving rounds half up
  // for every count including zero.
  logic signed [64:0] doubled;
  logic signed [64:0] shifted;
  logic               shifted_valid;
  logic               shifted_wide;

  assign doubled = {operand, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted <= '0;
      shifted_valid <= 1'b0;
      shifted_wide <= 1'b0;
    end else begin
      shifted_valid <= operand_valid;
      if (operand_valid) begin
        shifted <= doubled >>> count;
        shifted_wide <= operand_wide;
      end
    end
  end

  // Round, then clamp to 32 bits or symmetrically to 16 bits
  // The 16-bit range stops at -32767, so the conjugate or negation of a
  // solver value always fits the lane. The range is checked on the shifted
  // value itself (rounded is (shifted + 1) >> 1), beside the increment.
  // The increment is split at bit 17 over two stages, because a carry
  // through all 33 bits does not fit one cycle once it is mapped as a chain.
  logic        rounded_valid;
  logic        rounded_wide;
  logic        rounded_sign;
  logic        rounded_in_16;
  logic        rounded_in_32;
  logic        rounded_carry;
  logic [15:0] rounded_low;
  logic [15:0] rounded_upper;
  logic [16:0] low_sum;
  logic        in_16;
  logic        in_32;

  assign low_sum = shifted[16:0] + 17'd1;

  // shifted in [-65535, 65534]
  assign in_16 = shifted[64] ? (&shifted[64:16]) & (|shifted[15:0])
                             : ~(|shifted[64:16]) & ~(&shifted[15:0]);

  // shifted in [-2^32 - 1, 2^32 - 2]
  assign in_32 = shifted[64] ? (&shifted[64:32]) | ((&shifted[64:33]) & ~shifted[32] & (&shifted[31:0]))
                             : ~(|shifted[64:32]) & ~(&shifted[31:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_valid <= 1'b0;
      rounded_wide <= 1'b0;
      rounded_sign <= 1'b0;
      rounded_in_16 <= 1'b0;
      rounded_in_32 <= 1'b0;
      rounded_carry <= 1'b0;
      rounded_low <= '0;
      rounded_upper <= '0;
    end else begin
      rounded_valid <= shifted_valid;
      if (shifted_valid) begin
        rounded_wide <= shifted_wide;
        rounded_sign <= shifted[64];
        rounded_in_16 <= in_16;
        rounded_in_32 <= in_32;
        rounded_carry <= &shifted[16:0];
        rounded_low <= low_sum[16:1];
        rounded_upper <= shifted[32:17];
      end
    end
  end

  // Finish the increment and clamp
  logic [15:0] high_sum;
  logic [31:0] limit;
  logic [31:0] saturated;

  assign high_sum = rounded_upper + 16'(rounded_carry);
  assign limit = rounded_wide ? {rounded_sign, {31{~rounded_sign}}} : {{17{rounded_sign}}, {14{~rounded_sign}}, 1'b1};

  always_comb begin
    if (rounded_wide) begin
      saturated = rounded_in_32 ? {high_sum, rounded_low} : limit;
    end else begin
      saturated = rounded_in_16 ? {{16{rounded_low[15]}}, rounded_low} : limit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= rounded_valid;
      if (rounded_valid) begin
        result <= saturated;
      end
    end
  end

endmodule
