// Saturating sum update

module obs_engine_sat_add (
  input  logic [63:0] old_sum,
  input  logic [35:0] lane_sum,
  output logic [63:0] new_sum,
  output logic        saturated
);

  logic [63:0] addend;
  logic [63:0] total;
  logic        overflow;

  assign addend = {{28{lane_sum[35]}}, lane_sum};
  assign total = old_sum + addend;

  // Overflow only when both signs agree and the result sign differs
  assign overflow = (old_sum[63] == lane_sum[35]) & (total[63] != old_sum[63]);

  assign new_sum = overflow ? {old_sum[63], {63{~old_sum[63]}}} : total;
  assign saturated = overflow;

endmodule
