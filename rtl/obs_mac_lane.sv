// MAC lane

module obs_mac_lane #(
  // 1 when the first beat of a dot product brings an initial value
  parameter bit INIT_INPUT = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [35:0] in_init_i,
  input  logic [35:0] in_init_q,

  output logic        result_valid,
  output logic [35:0] result_i,
  output logic [35:0] result_q
);

  // Operand registers
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_i <= '0;
      a_q <= '0;
      b_i <= '0;
      b_q <= '0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      a_i <= in_a[31:16];
      a_q <= in_a[15:0];
      b_i <= in_b[31:16];
      b_q <= in_b[15:0];
      operand_valid <= in_valid;
      operand_first <= in_first;
      operand_last <= in_last;
    end
  end

  // The complex product is split across two stages. The first reduces the
  // radix-4 Booth rows of both products of a part to a carry-save pair, the
  // second adds the pair, so neither holds a whole 16 x 16 multiply.
  localparam int DIGITS = 8;
  localparam int WIDTH = 33;
  localparam int ROWS = 4 * DIGITS + 4;

  // Booth digits, digit d from bits 2d + 1 to 2d - 1
  // The I product takes its digits from b and the Q product from a, so each
  // operand bit drives the rows of one product only.
  function automatic logic [3*DIGITS-1:0] booth_digits(input logic [15:0] multiplier);
    logic [16:0]       padded;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negate;

    padded = {multiplier, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      one[digit] = padded[2 * digit + 1] ^ padded[2 * digit];
      two[digit] = (padded[2 * digit +: 3] == 3'b100) | (padded[2 * digit +: 3] == 3'b011);
      negate[digit] = padded[2 * digit + 2];
    end
    return {negate, two, one};
  endfunction

  logic [DIGITS-1:0] one_bi;
  logic [DIGITS-1:0] two_bi;
  logic [DIGITS-1:0] neg_bi;
  logic [DIGITS-1:0] one_bq;
  logic [DIGITS-1:0] two_bq;
  logic [DIGITS-1:0] neg_bq;
  logic [DIGITS-1:0] one_ai;
  logic [DIGITS-1:0] two_ai;
  logic [DIGITS-1:0] neg_ai;
  logic [DIGITS-1:0] one_aq;
  logic [DIGITS-1:0] two_aq;
  logic [DIGITS-1:0] neg_aq;

  assign {neg_bi, two_bi, one_bi} = booth_digits(b_i);
  assign {neg_bq, two_bq, one_bq} = booth_digits(b_q);
  assign {neg_ai, two_ai, one_ai} = booth_digits(a_i);
  assign {neg_aq, two_aq, one_aq} = booth_digits(a_q);

  // Booth row at its digit weight. The row is negated as its complement plus
  // a one in a correction row, and its sign extension is replaced by an
  // inverted sign bit and one constant per part, so the rows stay 17 bits
  // wide in the tree.
  localparam logic [WIDTH-1:0] EXTENSION = 33'h0AAAA0000;
  localparam logic [WIDTH-1:0] ROUNDING = 33'd32;
  localparam logic [WIDTH-1:0] CONSTANT = ROUNDING - EXTENSION;

  function automatic logic [WIDTH-1:0] booth_row(
    input logic [15:0] multiplicand,
    input logic        one,
    input logic        two,
    input logic        negate,
    input int          digit
  );
    logic [16:0] value;

    value = '0;
    if (one) begin
      value = {multiplicand[15], multiplicand};
    end
    if (two) begin
      value = {multiplicand, 1'b0};
    end
    if (negate) begin
      value = ~value;
    end
    return WIDTH'({~value[16], value[15:0]}) << (2 * digit);
  endfunction

  // Correction row, the negation ones at the digit weights
  function automatic logic [WIDTH-1:0] spread(input logic [DIGITS-1:0] negate);
    logic [WIDTH-1:0] value;

    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value[2 * digit] = negate[digit];
    end
    return value;
  endfunction

  // Rows of aI*bI + aQ*bQ and of bQ*aI - bI*aQ
  logic [WIDTH-1:0] rows_i [ROWS / 2];
  logic [WIDTH-1:0] rows_q [ROWS / 2];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    assign rows_i[2 * digit] = booth_row(a_i, one_bi[digit], two_bi[digit], neg_bi[digit], digit);
    assign rows_i[2 * digit + 1] = booth_row(a_q, one_bq[digit], two_bq[digit], neg_bq[digit], digit);
    assign rows_q[2 * digit] = booth_row(b_q, one_ai[digit], two_ai[digit], neg_ai[digit], digit);
    assign rows_q[2 * digit + 1] = booth_row(b_i, one_aq[digit], two_aq[digit], ~neg_aq[digit], digit);
  end

  assign rows_i[2 * DIGITS] = CONSTANT | spread(neg_bi);
  assign rows_i[2 * DIGITS + 1] = spread(neg_bq);
  assign rows_q[2 * DIGITS] = CONSTANT | spread(neg_ai);
  assign rows_q[2 * DIGITS + 1] = spread(~neg_aq);

  // Carry-save tree, 18 rows to 2 in six levels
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

  logic [WIDTH-1:0] pair_i [2];
  logic [WIDTH-1:0] pair_q [2];

  always_comb begin
    logic [WIDTH-1:0] level1_i [12];
    logic [WIDTH-1:0] level1_q [12];
    logic [WIDTH-1:0] level2_i [8];
    logic [WIDTH-1:0] level2_q [8];
    logic [WIDTH-1:0] level3_i [6];
    logic [WIDTH-1:0] level3_q [6];
    logic [WIDTH-1:0] level4_i [4];
    logic [WIDTH-1:0] level4_q [4];
    logic [WIDTH-1:0] level5_i [3];
    logic [WIDTH-1:0] level5_q [3];

    for (int group = 0; group < 6; group++) begin
      {level1_i[2 * group + 1], level1_i[2 * group]} = compress(rows_i[3 * group], rows_i[3 * group + 1], rows_i[3 * group + 2]);
      {level1_q[2 * group + 1], level1_q[2 * group]} = compress(rows_q[3 * group], rows_q[3 * group + 1], rows_q[3 * group + 2]);
    end
    for (int group = 0; group < 4; group++) begin
      {level2_i[2 * group + 1], level2_i[2 * group]} = compress(level1_i[3 * group], level1_i[3 * group + 1], level1_i[3 * group + 2]);
      {level2_q[2 * group + 1], level2_q[2 * group]} = compress(level1_q[3 * group], level1_q[3 * group + 1], level1_q[3 * group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level3_i[2 * group + 1], level3_i[2 * group]} = compress(level2_i[3 * group], level2_i[3 * group + 1], level2_i[3 * group + 2]);
      {level3_q[2 * group + 1], level3_q[2 * group]} = compress(level2_q[3 * group], level2_q[3 * group + 1], level2_q[3 * group + 2]);
    end
    level3_i[4] = level2_i[6];
    level3_i[5] = level2_i[7];
    level3_q[4] = level2_q[6];
    level3_q[5] = level2_q[7];
    for (int group = 0; group < 2; group++) begin
      {level4_i[2 * group + 1], level4_i[2 * group]} = compress(level3_i[3 * group], level3_i[3 * group + 1], level3_i[3 * group + 2]);
      {level4_q[2 * group + 1], level4_q[2 * group]} = compress(level3_q[3 * group], level3_q[3 * group + 1], level3_q[3 * group + 2]);
    end
    {level5_i[1], level5_i[0]} = compress(level4_i[0], level4_i[1], level4_i[2]);
    {level5_q[1], level5_q[0]} = compress(level4_q[0], level4_q[1], level4_q[2]);
    level5_i[2] = level4_i[3];
    level5_q[2] = level4_q[3];
    {pair_i[1], pair_i[0]} = compress(level5_i[0], level5_i[1], level5_i[2]);
    {pair_q[1], pair_q[0]} = compress(level5_q[0], level5_q[1], level5_q[2]);
  end

  // Product registers
  logic [WIDTH-1:0] product_i [2];
  logic [WIDTH-1:0] product_q [2];
  logic             product_valid;
  logic             product_first;
  logic             product_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int vector = 0; vector < 2; vector++) begin
        product_i[vector] <= '0;
        product_q[vector] <= '0;
      end
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      for (int vector = 0; vector < 2; vector++) begin
        product_i[vector] <= pair_i[vector];
        product_q[vector] <= pair_q[vector];
      end
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  // Add the pair and round to 27 bits
  logic [WIDTH-1:0] biased_i;
  logic [WIDTH-1:0] biased_q;

  assign biased_i = product_i[0] + product_i[1];
  assign biased_q = product_q[0] + product_q[1];

  logic signed [26:0] rounded_i;
  logic signed [26:0] rounded_q;
  logic               rounded_valid;
  logic               rounded_first;
  logic               rounded_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_i <= '0;
      rounded_q <= '0;
      rounded_valid <= 1'b0;
      rounded_first <= 1'b0;
      rounded_last <= 1'b0;
    end else begin
      rounded_i <= biased_i[32:6];
      rounded_q <= biased_q[32:6];
      rounded_valid <= product_valid;
      rounded_first <= product_first;
      rounded_last <= product_last;
    end
  end

  // Initial value, carried along with its beat
  logic [35:0] init_i;
  logic [35:0] init_q;

  if (INIT_INPUT) begin : g_init
    logic [35:0] operand_init_i;
    logic [35:0] operand_init_q;
    logic [35:0] product_init_i;
    logic [35:0] product_init_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        operand_init_i <= '0;
        operand_init_q <= '0;
        product_init_i <= '0;
        product_init_q <= '0;
        init_i <= '0;
        init_q <= '0;
      end else begin
        operand_init_i <= in_init_i;
        operand_init_q <= in_init_q;
        product_init_i <= operand_init_i;
        product_init_q <= operand_init_q;
        init_i <= product_init_i;
        init_q <= product_init_q;
      end
    end
  end else begin : g_zero
    assign init_i = '0;
    assign init_q = '0;
  end

  // Accumulate
  logic [35:0] start_i;
  logic [35:0] start_q;

  assign start_i = rounded_first ? init_i : result_i;
  assign start_q = rounded_first ? init_q : result_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_i <= '0;
      result_q <= '0;
      result_valid <= 1'b0;
    end else begin
      if (rounded_valid) begin
        result_i <= start_i + {{9{rounded_i[26]}}, rounded_i};
        result_q <= start_q + {{9{rounded_q[26]}}, rounded_q};
      end
      result_valid <= rounded_valid & rounded_last;
    end
  end

endmodule
