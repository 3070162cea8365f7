// Saturating sum update proof

module sat_add_check (
  input logic        clk,
  input logic        rst,
  input logic [63:0] old_sum,
  input logic [35:0] lane_sum
);

  logic [63:0] new_sum;
  logic        saturated;

  obs_engine_sat_add u_add (
    .clk(clk),
    .rst(rst),
    .old_sum(old_sum),
    .lane_sum(lane_sum),
    .new_sum(new_sum),
    .saturated(saturated)
  );

  // Exact sum in 65 bits, clamped to the 64-bit range
  logic signed [64:0] exact;
  logic               above;
  logic               below;
  logic [63:0]        clamped;

  assign exact = $signed({old_sum[63], old_sum}) + $signed({{29{lane_sum[35]}}, lane_sum});
  assign above = exact > $signed(65'h0_7fff_ffff_ffff_ffff);
  assign below = exact < $signed(65'h1_8000_0000_0000_0000);
  assign clamped = above ? 64'h7fff_ffff_ffff_ffff : below ? 64'h8000_0000_0000_0000 : exact[63:0];

  // Expect the clamped sum one cycle later, and zero after a reset
  logic        checked = 1'b0;
  logic [63:0] expect_sum;
  logic        expect_saturated;

  always_ff @(posedge clk) begin
    checked <= 1'b1;
    if (rst) begin
      expect_sum <= '0;
      expect_saturated <= 1'b0;
    end else begin
      expect_sum <= clamped;
      expect_saturated <= above | below;
    end
  end

  always_comb begin
    if (checked) begin
      assert (new_sum == expect_sum);
      assert (saturated == expect_saturated);
    end
  end

endmodule
