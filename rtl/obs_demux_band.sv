// Band NCO, mixer and first decimator

module obs_demux_band (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  // phase control
  input  logic [15:0] freq,
  input  logic        multiply,
  input  logic        time_bit,
  input  logic        latch,
  input  logic        step,
  output logic [15:0] phase0,

  // wideband sample in Booth digits, one stage after its phase
  input  logic            sample_valid,
  input  logic [5:0][2:0] digits_i,
  input  logic [5:0][2:0] digits_q,

  // first decimator output, Q one cycle after I
  output logic        half_valid,
  output logic [15:0] half_i,
  output logic [15:0] half_q
);

  // select the partial product of one digit, inverted when the digit is negative
  // The +1 that completes the negation is added in another row.
  function automatic logic [27:0] partial_row(input logic [2:0] digit, input logic [27:0] multiplicand);
    logic [27:0] magnitude;
    magnitude = ({28{digit[1]}} & multiplicand) | ({28{digit[0]}} & {multiplicand[26:0], 1'b0});
    return {28{digit[2]}} ^ magnitude;
  endfunction

  // add three rows in carry-save form, giving {carry, sum}
  function automatic logic [1:0][27:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [27:0] sum;
    logic [27:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // reduce thirteen rows to two
  function automatic logic [1:0][27:0] reduce_thirteen(input logic [12:0][27:0] rows);
    logic [1:0][27:0] first;
    logic [1:0][27:0] second;
    logic [1:0][27:0] third;
    logic [1:0][27:0] fourth;
    logic [1:0][27:0] fifth;
    logic [1:0][27:0] sixth;
    logic [1:0][27:0] seventh;
    logic [1:0][27:0] eighth;
    logic [1:0][27:0] ninth;
    logic [1:0][27:0] tenth;
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(rows[6], rows[7], rows[8]);
    fourth = compress(rows[9], rows[10], rows[11]);
    fifth = compress(first[0], first[1], second[0]);
    sixth = compress(second[1], third[0], third[1]);
    seventh = compress(fourth[0], fourth[1], rows[12]);
    eighth = compress(fifth[0], fifth[1], sixth[0]);
    ninth = compress(sixth[1], seventh[0], seventh[1]);
    tenth = compress(eighth[0], eighth[1], ninth[0]);
    return compress(tenth[0], tenth[1], ninth[1]);
  endfunction

  // phase accumulator
  // The accumulator first forms freq * T0 by shift and add, MSB of T0 first,
  // and then advances by freq for every sample after sample 0. The frequency
  // is copied at the start, so the add begins at local flip-flops.
  logic [15:0] frequency;
  logic [15:0] phase;
  logic [15:0] phase_base;
  logic [15:0] phase_addend;

  assign phase_base = multiply ? {phase[14:0], 1'b0} : phase;
  assign phase_addend = (multiply & ~time_bit) ? 16'd0 : frequency;

  always_ff @(posedge clk) begin
    if (rst) begin
      frequency <= '0;
    end else if (clear) begin
      frequency <= freq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      phase <= '0;
    end else if (multiply | step) begin
      phase <= phase_base + phase_addend;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase0 <= '0;
    end else if (latch) begin
      phase0 <= phase;
    end
  end

  // look up the table
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;

  obs_nco_table u_table (
    .index(phase[15:8]),
    .cosine(table_cosine),
    .sine(table_sine)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= table_cosine;
      sine <= table_sine;
    end
  end

  // form the mixer rows
  // Both sums are formed modulo 2^28, where the result always fits, and z_q
  // takes the digits of i negated. The +1 of an inverted row goes into a free
  // low bit of the next row of the same part. The last rows have none, so a
  // short row holds their two bits with the rounding constant 2^11.
  logic [27:0]       cosine_wide;
  logic [27:0]       sine_wide;
  logic [5:0][2:0]   negated_i;
  logic [5:0][27:0]  i_cosine;
  logic [5:0][27:0]  q_sine;
  logic [5:0][27:0]  q_cosine;
  logic [5:0][27:0]  minus_i_sine;
  logic [12:0][27:0] rows_i;
  logic [12:0][27:0] rows_q;
  logic              last_i;
  logic              last_negated_i;
  logic              last_q;

  assign cosine_wide = {{12{cosine[15]}}, cosine};
  assign sine_wide = {{12{sine[15]}}, sine};

  for (genvar digit = 0; digit < 6; digit++) begin : g_product
    assign negated_i[digit] = digits_i[digit] ^ 3'b100;
    assign i_cosine[digit] = partial_row(digits_i[digit], cosine_wide) << (2 * digit);
    assign q_sine[digit] = partial_row(digits_q[digit], sine_wide) << (2 * digit);
    assign q_cosine[digit] = partial_row(digits_q[digit], cosine_wide) << (2 * digit);
    assign minus_i_sine[digit] = partial_row(negated_i[digit], sine_wide) << (2 * digit);
  end

  assign rows_i[0] = i_cosine[0];
  assign rows_i[6] = q_sine[0];
  assign rows_q[0] = q_cosine[0];
  assign rows_q[6] = minus_i_sine[0];

  for (genvar digit = 1; digit < 6; digit++) begin : g_row
    assign rows_i[digit] = i_cosine[digit] | (28'(digits_i[digit - 1][2]) << (2 * digit - 2));
    assign rows_i[digit + 6] = q_sine[digit] | (28'(digits_q[digit - 1][2]) << (2 * digit - 2));
    assign rows_q[digit] = q_cosine[digit] | (28'(digits_q[digit - 1][2]) << (2 * digit - 2));
    assign rows_q[digit + 6] = minus_i_sine[digit] | (28'(negated_i[digit - 1][2]) << (2 * digit - 2));
  end

  assign last_i = digits_i[5][2];
  assign last_negated_i = negated_i[5][2];
  assign last_q = digits_q[5][2];
  assign rows_i[12] = {15'd0, last_i & last_q, ~(last_i & last_q), last_i ^ last_q, 10'd0};
  assign rows_q[12] = {15'd0, last_q & last_negated_i, ~(last_q & last_negated_i), last_q ^ last_negated_i, 10'd0};

  // reduce each sum to two rows
  logic [1:0][27:0] reduced_i;
  logic [1:0][27:0] reduced_q;
  logic             rows_valid;
  logic [27:0]      i_sum;
  logic [27:0]      i_carry;
  logic [27:0]      q_sum;
  logic [27:0]      q_carry;

  assign reduced_i = reduce_thirteen(rows_i);
  assign reduced_q = reduce_thirteen(rows_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_valid <= 1'b0;
      i_sum <= '0;
      i_carry <= '0;
      q_sum <= '0;
      q_carry <= '0;
    end else begin
      rows_valid <= sample_valid;
      i_sum <= reduced_i[0];
      i_carry <= reduced_i[1];
      q_sum <= reduced_q[0];
      q_carry <= reduced_q[1];
    end
  end

  // add the rows and keep bits 27 to 12
  logic [27:0] mixed_sum_i;
  logic [27:0] mixed_sum_q;
  logic        mixed_valid;
  logic [15:0] mixed_i;
  logic [15:0] mixed_q;

  assign mixed_sum_i = i_sum + i_carry;
  assign mixed_sum_q = q_sum + q_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      mixed_valid <= 1'b0;
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      mixed_valid <= rows_valid;
      mixed_i <= mixed_sum_i[27:12];
      mixed_q <= mixed_sum_q[27:12];
    end
  end


  // first decimator
  obs_halfband_h1 u_h1 (
    .clk(clk),
    .rst(rst),
    .clear(clear),
    .in_valid(mixed_valid),
    .in_i(mixed_i),
    .in_q(mixed_q),
    .out_valid(half_valid),
    .out_i(half_i),
    .out_q(half_q)
  );

endmodule
