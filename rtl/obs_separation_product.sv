// Separation complex product

module obs_separation_product (
  input  logic               clk,
  input  logic               rst,
  input  logic               enable_real,
  input  logic               enable_imag,
  input  logic               enable_pair,

  input  logic signed [15:0] coef_i,
  input  logic signed [15:0] coef_q,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,

  output logic [35:0]        product_i_sum,
  output logic [35:0]        product_i_carry,
  output logic [35:0]        product_q_sum,
  output logic [35:0]        product_q_carry
);

  // The product leaves in carry-save form, so that neither stage holds a
  // carry-propagate add. Each product is its sum plus its carry, modulo
  // 2^36, which is wide enough for the separation sums.
  localparam int WIDTH = 36;
  localparam int HALF_WIDTH = 24;

  typedef logic [WIDTH-1:0] row_t;

  function automatic logic [2*WIDTH-1:0] compress(input row_t x, input row_t y, input row_t z);
    row_t sum;
    row_t carry;

    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Half products
  // Each 16 x 16 product is split on the sample into an upper signed byte
  // and a lower unsigned byte. The eight rows of coef * byte have their
  // sign bits inverted (Baugh-Wooley), so every row is positive and the
  // carry-save pair is exact in 24 bits. The dropped constant is
  // -8355840 for a lower byte and -8355712 for an upper byte.
  function automatic logic [2*HALF_WIDTH-1:0] half_product(
    input logic [15:0] multiplicand,
    input logic [7:0]  byte_value,
    input logic        signed_byte
  );
    row_t rows [8];
    row_t level1 [6];
    row_t level2 [4];
    row_t level3 [3];
    row_t pair [2];

    for (int index = 0; index < 8; index++) begin
      logic [15:0] bits;

      bits = multiplicand & {16{byte_value[index]}};
      if (signed_byte & (index == 7)) begin
        bits = bits ^ 16'h7fff;
      end else begin
        bits = bits ^ 16'h8000;
      end
      rows[index] = row_t'(bits) << index;
    end
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    level1[4] = rows[6];
    level1[5] = rows[7];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {pair[1], pair[0]} = compress(level3[0], level3[1], level3[2]);
    return {pair[1][HALF_WIDTH-1:0], pair[0][HALF_WIDTH-1:0]};
  endfunction

  logic [HALF_WIDTH-1:0] ii_high [2];
  logic [HALF_WIDTH-1:0] ii_low [2];
  logic [HALF_WIDTH-1:0] qq_high [2];
  logic [HALF_WIDTH-1:0] qq_low [2];
  logic [HALF_WIDTH-1:0] iq_high [2];
  logic [HALF_WIDTH-1:0] iq_low [2];
  logic [HALF_WIDTH-1:0] qi_high [2];
  logic [HALF_WIDTH-1:0] qi_low [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int part = 0; part < 2; part++) begin
        ii_high[part] <= '0;
        ii_low[part] <= '0;
        qq_high[part] <= '0;
        qq_low[part] <= '0;
      end
    end else if (enable_real) begin
      {ii_high[1], ii_high[0]} <= half_product(coef_i, sample_i[15:8], 1'b1);
      {ii_low[1], ii_low[0]} <= half_product(coef_i, sample_i[7:0], 1'b0);
      {qq_high[1], qq_high[0]} <= half_product(coef_q, sample_q[15:8], 1'b1);
      {qq_low[1], qq_low[0]} <= half_product(coef_q, sample_q[7:0], 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int part = 0; part < 2; part++) begin
        iq_high[part] <= '0;
        iq_low[part] <= '0;
        qi_high[part] <= '0;
        qi_low[part] <= '0;
      end
    end else if (enable_imag) begin
      {iq_high[1], iq_high[0]} <= half_product(coef_i, sample_q[15:8], 1'b1);
      {iq_low[1], iq_low[0]} <= half_product(coef_i, sample_q[7:0], 1'b0);
      {qi_high[1], qi_high[0]} <= half_product(coef_q, sample_i[15:8], 1'b1);
      {qi_low[1], qi_low[0]} <= half_product(coef_q, sample_i[7:0], 1'b0);
    end
  end

  // Product pairs
  // The I part subtracts qq as the complement of each of its four vectors,
  // plus 4 in the free low bits of an upper row, and the constants of ii
  // and qq cancel. The Q part adds the constants of iq and qi as one row.
  localparam row_t Q_CONSTANT = 36'hf_0002_0000;

  row_t rows_i [8];
  row_t rows_q [9];
  row_t pair_i [2];
  row_t pair_q [2];

  always_comb begin
    row_t level1 [6];
    row_t level2 [4];
    row_t level3 [3];

    for (int part = 0; part < 2; part++) begin
      rows_i[part] = (row_t'(ii_high[part]) << 8) | row_t'(part == 0 ? 4 : 0);
      rows_i[2 + part] = row_t'(ii_low[part]);
      rows_i[4 + part] = ~(row_t'(qq_high[part]) << 8);
      rows_i[6 + part] = ~row_t'(qq_low[part]);
    end
    {level1[1], level1[0]} = compress(rows_i[0], rows_i[1], rows_i[2]);
    {level1[3], level1[2]} = compress(rows_i[3], rows_i[4], rows_i[5]);
    level1[4] = rows_i[6];
    level1[5] = rows_i[7];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {pair_i[1], pair_i[0]} = compress(level3[0], level3[1], level3[2]);
  end

  always_comb begin
    row_t level1 [6];
    row_t level2 [4];
    row_t level3 [3];

    for (int part = 0; part < 2; part++) begin
      rows_q[part] = row_t'(iq_high[part]) << 8;
      rows_q[2 + part] = row_t'(iq_low[part]);
      rows_q[4 + part] = row_t'(qi_high[part]) << 8;
      rows_q[6 + part] = row_t'(qi_low[part]);
    end
    rows_q[8] = Q_CONSTANT;
    {level1[1], level1[0]} = compress(rows_q[0], rows_q[1], rows_q[2]);
    {level1[3], level1[2]} = compress(rows_q[3], rows_q[4], rows_q[5]);
    {level1[5], level1[4]} = compress(rows_q[6], rows_q[7], rows_q[8]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {pair_q[1], pair_q[0]} = compress(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_i_sum <= '0;
      product_i_carry <= '0;
      product_q_sum <= '0;
      product_q_carry <= '0;
    end else if (enable_pair) begin
      product_i_sum <= pair_i[0];
      product_i_carry <= pair_i[1];
      product_q_sum <= pair_q[0];
      product_q_carry <= pair_q[1];
    end
  end

endmodule
