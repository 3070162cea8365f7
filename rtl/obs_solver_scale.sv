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

  // Shift twice the value, so that adding one and halving rounds half up
  // for every count including zero. Counts above 64 give the same zero.
  logic [6:0]         count;
  logic signed [64:0] doubled;
  logic signed [64:0] shifted;
  logic               shifted_valid;
  logic               shifted_wide;

  assign count = (shift > 7'd64) ? 7'd64 : shift;
  assign doubled = {value, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted <= '0;
      shifted_valid <= 1'b0;
      shifted_wide <= 1'b0;
    end else begin
      shifted_valid <= in_valid;
      if (in_valid) begin
        shifted <= doubled >>> count;
        shifted_wide <= wide;
      end
    end
  end

  // Round, then clamp to 32 bits or symmetrically to 16 bits
  // The 16-bit range stops at -32767, so the conjugate or negation of a
  // solver value always fits the lane.
  logic signed [64:0] rounded;
  logic               overflow_16;
  logic               overflow_32;
  logic [31:0]        limit;
  logic [31:0]        saturated;

  assign rounded = (shifted + 65'sd1) >>> 1;
  assign overflow_16 = ((rounded[63:15] != {49{1'b0}}) & (rounded[63:15] != {49{1'b1}}))
                       | (rounded[63:0] == -64'sd32768);
  assign overflow_32 = (rounded[63:31] != {33{1'b0}}) & (rounded[63:31] != {33{1'b1}});
  assign limit = shifted_wide ? {rounded[63], {31{~rounded[63]}}} : {{17{rounded[63]}}, {14{~rounded[63]}}, 1'b1};

  always_comb begin
    if (shifted_wide) begin
      saturated = overflow_32 ? limit : rounded[31:0];
    end else begin
      saturated = overflow_16 ? limit : {{16{rounded[15]}}, rounded[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= shifted_valid;
      if (shifted_valid) begin
        result <= saturated;
      end
    end
  end

endmodule
