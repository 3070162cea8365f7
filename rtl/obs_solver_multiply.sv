// Solver numerator multiplier

module obs_solver_multiply (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic [31:0]        value_i,
  input  logic [31:0]        value_q,
  input  logic [16:0]        recip,
  output logic               product_valid,
  output logic               product_part,
  output logic signed [49:0] product
);

  // The product is -(value * recip), because the solver passes lane sums that
  // are the negated numerators. The operands are read during the five cycles
  // from start. The solver holds them and starts at most every fifth cycle.
  // The I product is valid seven cycles after start and the Q product one
  // cycle later.

  // Step through I low, Q low, a gap, I high, Q high
  // Each high digit then meets the low product of its own part in the
  // partial register, three cycles after that low digit entered. The gap
  // covers the extra cycle of the split partial add.
  logic [2:0] step;
  logic       busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      busy <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        step <= 3'd1;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'd4) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Multiply by one 9-bit digit of recip, kept as a carry-save pair
  // The value is negated as its complement, with the digit itself as a
  // tenth row. A high digit adds the low product shifted down by 9 as an
  // eleventh row, so the pair already holds product >> 9 and no stage adds
  // two whole products. The eleven rows reduce to two in five levels of 3:2
  // compressors, and the pair is added in the next stage.
  localparam int WIDTH = 42;

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic signed [WIDTH-1:0] partial;
  logic [2:0]              select_step;
  logic                    select_part;
  logic                    select_high;
  logic                    select_gap;
  logic [WIDTH-1:0]        factor;
  logic [8:0]              digit;
  logic                    factor_valid;
  logic                    factor_high;
  logic                    factor_part;
  logic [WIDTH-1:0]        rows [11];
  logic [WIDTH-1:0]        pair [2];

  assign select_step = busy ? step : 3'd0;
  assign select_part = (select_step == 3'd1) | (select_step == 3'd4);
  assign select_high = select_step >= 3'd3;
  assign select_gap = select_step == 3'd2;

  // Select the operand and digit of the step
  always_ff @(posedge clk) begin
    if (rst) begin
      factor <= '0;
      digit <= '0;
      factor_valid <= 1'b0;
      factor_high <= 1'b0;
      factor_part <= 1'b0;
    end else begin
      factor <= ~(select_part ? WIDTH'($signed(value_q)) : WIDTH'($signed(value_i)));
      digit <= select_high ? {1'b0, recip[16:9]} : recip[8:0];
      factor_valid <= (start | busy) & ~select_gap;
      factor_high <= select_high;
      factor_part <= select_part;
    end
  end

  always_comb begin
    logic [WIDTH-1:0] level1 [8];
    logic [WIDTH-1:0] level2 [6];
    logic [WIDTH-1:0] level3 [4];
    logic [WIDTH-1:0] level4 [3];

    for (int index = 0; index < 9; index++) begin
      rows[index] = digit[index] ? factor << index : '0;
    end
    rows[9] = WIDTH'(digit);
    rows[10] = factor_high ? WIDTH'(partial >>> 9) : '0;
    for (int group = 0; group < 3; group++) begin
      {level1[2 * group + 1], level1[2 * group]} = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level1[6] = rows[9];
    level1[7] = rows[10];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {pair[1], pair[0]} = compress(level4[0], level4[1], level4[2]);
  end

  logic [WIDTH-1:0] pair_sum;
  logic [WIDTH-1:0] pair_carry;
  logic [8:0]       pair_low;
  logic             pair_valid;
  logic             pair_high;
  logic             pair_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_sum <= '0;
      pair_carry <= '0;
      pair_low <= '0;
      pair_valid <= 1'b0;
      pair_high <= 1'b0;
      pair_part <= 1'b0;
    end else begin
      pair_valid <= factor_valid;
      pair_high <= factor_high;
      pair_part <= factor_part;
      pair_sum <= pair[0];
      pair_carry <= pair[1];
      pair_low <= partial[8:0];
    end
  end

  // Add the pair in two halves
  // The pair is split at bit 21 with the low carry registered, because the
  // whole 42-bit add does not fit one cycle after placement. After a high
  // digit the partial register holds product >> 9, and the low 9 bits of the
  // product wait beside it.
  localparam int LOW_BITS = 21;

  logic [LOW_BITS:0]       half_low;
  logic [WIDTH-1:LOW_BITS] half_sum;
  logic [WIDTH-1:LOW_BITS] half_carry;
  logic [8:0]              half_product_low;
  logic                    half_valid;
  logic                    half_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_low <= '0;
      half_sum <= '0;
      half_carry <= '0;
      half_product_low <= '0;
      half_valid <= 1'b0;
      half_part <= 1'b0;
    end else begin
      half_low <= {1'b0, pair_sum[LOW_BITS-1:0]} + {1'b0, pair_carry[LOW_BITS-1:0]};
      half_sum <= pair_sum[WIDTH-1:LOW_BITS];
      half_carry <= pair_carry[WIDTH-1:LOW_BITS];
      half_product_low <= pair_low;
      half_valid <= pair_valid & pair_high;
      half_part <= pair_part;
    end
  end

  logic [8:0] partial_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= '0;
      partial_low <= '0;
      product_valid <= 1'b0;
      product_part <= 1'b0;
    end else begin
      product_valid <= half_valid;
      product_part <= half_part;
      partial <= {half_sum + half_carry + (WIDTH - LOW_BITS)'(half_low[LOW_BITS]), half_low[LOW_BITS-1:0]};
      partial_low <= half_product_low;
    end
  end

  assign product = {partial[40:0], partial_low};

endmodule
