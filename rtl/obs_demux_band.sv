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

  // wideband sample, one stage after its phase
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [12:0] sample_sum,

  // first decimator output, Q one cycle after I
  output logic        half_valid,
  output logic [15:0] half_i,
  output logic [15:0] half_q
);

  // phase accumulator
  // The accumulator first forms freq * T0 by shift and add, MSB of T0 first,
  // and then advances by freq for every sample after sample 0.
  logic [15:0] phase;
  logic [15:0] phase_base;
  logic [15:0] phase_addend;

  assign phase_base = multiply ? {phase[14:0], 1'b0} : phase;
  assign phase_addend = (multiply & ~time_bit) ? 16'd0 : freq;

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
  logic signed [16:0] sum;
  logic signed [16:0] difference;
  logic signed [15:0] table_cosine;
  logic signed [16:0] table_sum;
  logic signed [16:0] table_difference;

  obs_nco_table u_table (
    .index(phase[15:8]),
    .cosine(table_cosine),
    .sum(table_sum),
    .difference(table_difference)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cosine <= '0;
      sum <= '0;
      difference <= '0;
    end else begin
      cosine <= table_cosine;
      sum <= table_sum;
      difference <= table_difference;
    end
  end

  // mixer partial products
  // With k1 = cos (i + q), k2 = i (cos + sin) and k3 = q (cos - sin), the
  // mixer output is z_i = k1 - k3 and z_q = k1 - k2. Each table value is
  // split into a signed high part and an unsigned low byte, and the parts
  // are added in the next stage.
  logic signed [11:0] signed_i;
  logic signed [11:0] signed_q;
  logic signed [12:0] signed_sum;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [8:0]  sum_high;
  logic signed [8:0]  sum_low;
  logic signed [8:0]  difference_high;
  logic signed [8:0]  difference_low;
  logic               product_valid;
  logic signed [20:0] k1_high;
  logic signed [20:0] k1_low;
  logic signed [20:0] k2_high;
  logic signed [20:0] k2_low;
  logic signed [20:0] k3_high;
  logic signed [20:0] k3_low;

  assign signed_i = sample_i;
  assign signed_q = sample_q;
  assign signed_sum = sample_sum;
  assign cosine_high = cosine[15:8];
  assign cosine_low = {1'b0, cosine[7:0]};
  assign sum_high = sum[16:8];
  assign sum_low = {1'b0, sum[7:0]};
  assign difference_high = difference[16:8];
  assign difference_low = {1'b0, difference[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      k1_high <= '0;
      k1_low <= '0;
      k2_high <= '0;
      k2_low <= '0;
      k3_high <= '0;
      k3_low <= '0;
    end else begin
      product_valid <= sample_valid;
      k1_high <= signed_sum * cosine_high;
      k1_low <= signed_sum * cosine_low;
      k2_high <= signed_i * sum_high;
      k2_low <= signed_i * sum_low;
      k3_high <= signed_q * difference_high;
      k3_low <= signed_q * difference_low;
    end
  end

  // mixer sums, rounded by 12 bits
  // The sums are formed modulo 2^28, where the result always fits.
  logic [27:0] k1_wide;
  logic [27:0] k2_wide;
  logic [27:0] k3_wide;
  logic [27:0] k1_low_wide;
  logic [27:0] k2_low_wide;
  logic [27:0] k3_low_wide;
  logic [27:0] mixed_sum_i;
  logic [27:0] mixed_sum_q;
  logic        mixed_valid;
  logic [15:0] mixed_i;
  logic [15:0] mixed_q;

  assign k1_wide = {k1_high[19:0], 8'd0};
  assign k2_wide = {k2_high[19:0], 8'd0};
  assign k3_wide = {k3_high[19:0], 8'd0};
  assign k1_low_wide = {{7{k1_low[20]}}, k1_low};
  assign k2_low_wide = {{7{k2_low[20]}}, k2_low};
  assign k3_low_wide = {{7{k3_low[20]}}, k3_low};
  assign mixed_sum_i = k1_wide + k1_low_wide - k3_wide - k3_low_wide + 28'd2048;
  assign mixed_sum_q = k1_wide + k1_low_wide - k2_wide - k2_low_wide + 28'd2048;

  always_ff @(posedge clk) begin
    if (rst) begin
      mixed_valid <= 1'b0;
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      mixed_valid <= product_valid;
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
