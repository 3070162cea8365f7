// Error separation

module obs_separation
  import obs_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          start,
  output logic          done,
  input  logic [1535:0] coef,
  input  logic [3:0]    locked_lag0,
  input  logic [3:0]    locked_lag1,

  output logic          reference_ce,
  output logic          reference_we,
  output logic [7:0]    reference_addr,
  output logic [127:0]  reference_wdata,
  input  logic [127:0]  reference_rdata,

  output logic          product_cross_ce,
  output logic          product_cross_we,
  output logic [7:0]    product_cross_addr,
  output logic [127:0]  product_cross_wdata,
  input  logic [127:0]  product_cross_rdata,

  output logic          band_store_ce,
  output logic          band_store_we,
  output logic [7:0]    band_store_addr,
  output logic [127:0]  band_store_wdata,
  input  logic [127:0]  band_store_rdata,

  output logic          err0_valid,
  input  logic          err0_ready,
  output logic [31:0]   err0_lin_i,
  output logic [31:0]   err0_lin_q,
  output logic [31:0]   err0_imd_i,
  output logic [31:0]   err0_imd_q,

  output logic          err1_valid,
  input  logic          err1_ready,
  output logic [31:0]   err1_lin_i,
  output logic [31:0]   err1_lin_q,
  output logic [31:0]   err1_imd_i,
  output logic [31:0]   err1_imd_q
);

  localparam int LIN_BITS = 36;
  localparam int IMD_BITS = 35;
  localparam int CROSS_COLUMN = 8;

  typedef enum logic [1:0] {
    IDLE,
    PRIME,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic        band;
  logic [1:0]  prime_count;
  logic [11:0] step;
  logic [6:0]  row;
  logic [1:0]  slot;
  logic        cross_step;

  // Stall copies
  // The stall reaches about 1,600 enables, more than one net can drive in a
  // cycle. Each group of pipeline registers takes its own registered copy,
  // loaded with the next cycle's value, and the copies are kept apart
  // through synthesis.
  logic advance_control;
  logic advance_operand;
  logic advance_real;
  logic advance_imag;
  logic advance_product;
  logic advance_linear;
  logic advance_cross;
  logic advance_resolve;
  logic advance_sum;

  // Each sample takes eight steps, a linear and a cross product per tap.
  assign row = step[11:5];
  assign slot = step[4:3];
  assign cross_step = step[0];

  // Lag of the running band
  // The locked lags and coef are read live. Both are held from start to done,
  // because a clear or a new solve only lands after the update has ended.
  logic [3:0] lag;

  assign lag = band ? locked_lag1 : locked_lag0;

  // Sequence
  logic last_step;

  assign last_step = &step;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      band <= 1'b0;
      prime_count <= 2'd0;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PRIME;
            band <= 1'b0;
            prime_count <= 2'd0;
            step <= '0;
          end
        end
        PRIME: begin
          prime_count <= prime_count + 2'd1;
          if (prime_count == 2'd2) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (advance_control) begin
            step <= step + 12'd1;
            if (last_step & ~band) begin
              state <= PRIME;
              band <= 1'b1;
              prime_count <= 2'd0;
            end else if (last_step) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Reference and product rows
  // The next row is fetched when the first step of slot 3 enters the operand
  // registers. It lands in the bank that holds the previous row, which no
  // operand select reads again in slot 3, and it is in place before slot 0
  // of the next row under any stall.
  logic       prime_fetch;
  logic       row_fetch;
  logic       fetch_reference;
  logic [6:0] reference_row;

  assign prime_fetch = (state == PRIME) & (prime_count == 2'd0);
  assign row_fetch = (state == RUN) & advance_control & (step[4:0] == 5'b11000) & (row != 7'd127);
  assign fetch_reference = prime_fetch | row_fetch;
  assign reference_row = prime_fetch ? 7'd0 : row + 7'd1;

  // Observation
  // The band store is read once a sample, one sample ahead: for sample 0 while
  // priming and for sample n + 1 when the first step of sample n enters the
  // operand registers, which also takes the waiting observation of sample n.
  logic        observation_fetch;
  logic [10:0] observation_index;
  logic        observation_read;

  assign observation_fetch = prime_fetch | ((state == RUN) & advance_control & (step[2:0] == 3'd0) & (step[11:3] != '1));
  assign observation_index = prime_fetch ? {7'd0, lag} - 11'd1 : {2'd0, row, slot} + {7'd0, lag};
  assign observation_read = observation_fetch & ~observation_index[10] & ~observation_index[9];

  // register the SRAM requests
  logic       fetch_bank;
  logic       fetch_observation;
  logic [1:0] fetch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_ce <= 1'b0;
      reference_addr <= '0;
      fetch_bank <= 1'b0;
      fetch_observation <= 1'b0;
      band_store_ce <= 1'b0;
      band_store_addr <= '0;
      fetch_slot <= '0;
    end else begin
      reference_ce <= fetch_reference;
      reference_addr <= fetch_reference ? {band, reference_row} : 8'd0;
      fetch_bank <= reference_row[0];
      fetch_observation <= observation_fetch;
      band_store_ce <= observation_read;
      band_store_addr <= observation_read ? {band, observation_index[8:2]} : 8'd0;
      fetch_slot <= observation_index[1:0];
    end
  end

  assign reference_we = 1'b0;
  assign reference_wdata = '0;
  assign product_cross_ce = reference_ce;
  assign product_cross_we = 1'b0;
  assign product_cross_addr = reference_addr;
  assign product_cross_wdata = '0;
  assign band_store_we = 1'b0;
  assign band_store_wdata = '0;

  // Row banks
  // Row r of a band sits in bank r mod 2, so the other bank holds row r - 1.
  logic         capture_reference;
  logic         capture_bank;
  logic [127:0] reference_bank [2];
  logic [127:0] cross_bank [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_reference <= 1'b0;
      capture_bank <= 1'b0;
    end else begin
      capture_reference <= reference_ce;
      capture_bank <= fetch_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_bank[0] <= '0;
      reference_bank[1] <= '0;
      cross_bank[0] <= '0;
      cross_bank[1] <= '0;
    end else if (capture_reference) begin
      reference_bank[capture_bank] <= reference_rdata;
      cross_bank[capture_bank] <= product_cross_rdata;
    end
  end

  // hold the next observation, zero outside the band
  logic        capture_observation;
  logic        capture_read;
  logic [1:0]  capture_slot;
  logic [31:0] next_observation;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_observation <= 1'b0;
      capture_read <= 1'b0;
      capture_slot <= '0;
    end else begin
      capture_observation <= fetch_observation;
      capture_read <= band_store_ce;
      capture_slot <= fetch_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_observation <= '0;
    end else if (capture_observation) begin
      next_observation <= capture_read ? band_store_rdata[32*capture_slot +: 32] : 32'd0;
    end
  end

  // Operand select
  // Tap d of sample 4r + s is slot s - d of row r, or slot s - d + 4 of
  // row r - 1. Row -1 is zero. The select for the step in the sequencer is
  // decoded one cycle ahead, one bit per bank word, so the operand stage
  // only gates and merges the sixteen words.
  logic [11:0]  select_step;
  logic [6:0]   select_row;
  logic [2:0]   tap_window;
  logic         tap_bank;
  logic         tap_zero;
  logic [3:0]   tap_source;
  logic [15:0]  sample_select;
  logic [127:0] row_bank [4];
  logic [31:0]  sample_word;

  assign select_step = (state == RUN) ? step + 12'd1 : 12'd0;
  assign select_row = select_step[11:5];
  assign tap_window = {1'b1, select_step[4:3]} - {1'b0, select_step[2:1]};
  assign tap_bank = tap_window[2] ? select_row[0] : ~select_row[0];
  assign tap_zero = ~tap_window[2] & (select_row == 7'd0);
  assign tap_source = {select_step[0], tap_bank, tap_window[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_select <= '0;
    end else if ((state != RUN) | advance_control) begin
      sample_select <= tap_zero ? 16'd0 : 16'd1 << tap_source;
    end
  end

  assign row_bank[0] = reference_bank[0];
  assign row_bank[1] = reference_bank[1];
  assign row_bank[2] = cross_bank[0];
  assign row_bank[3] = cross_bank[1];

  always_comb begin
    sample_word = '0;
    for (int source = 0; source < 16; source++) begin
      if (sample_select[source]) begin
        sample_word = sample_word | row_bank[source / 4][32 * (source % 4) +: 32];
      end
    end
  end

  // Coefficient select
  // The raw word for the step in the sequencer is picked one cycle ahead, so
  // the operand stage only rounds it. Bits 10 to 0 never reach Q4.12.
  logic [2:0]                    coef_step;
  logic [3:0]                    coef_column;
  logic [4:0]                    coef_index;
  logic [63:0]                   coef_word;
  logic [20:0]                   coef_raw_i;
  logic [20:0]                   coef_raw_q;

  assign coef_step = (state == RUN) ? step[2:0] + 3'd1 : 3'd0;
  assign coef_column = (coef_step[0] ? 4'(CROSS_COLUMN) : 4'd0) + {2'd0, coef_step[2:1]};
  assign coef_index = (band ? 5'(COLUMNS) : 5'd0) + {1'b0, coef_column};
  assign coef_word = coef[{coef_index, 6'd0} +: 64];

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_raw_i <= '0;
      coef_raw_q <= '0;
    end else if ((state != RUN) | advance_control) begin
      coef_raw_i <= coef_word[63:43];
      coef_raw_q <= coef_word[31:11];
    end
  end

  // reduce a coefficient to Q4.12 from its bits 31 to 11
  function automatic logic [15:0] reduce_coef(input logic [20:0] raw);
    logic signed [20:0] rounded;
    rounded = $signed({raw[20], raw[20:1]}) + $signed({20'd0, raw[0]});
    if (rounded > 21'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -21'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Operand registers
  // The observation is taken on the first step of a sample only. It is still
  // in place when that step reaches the accumulator three advances later,
  // because the eight steps of a sample always enter back to back.
  logic        op_valid;
  logic        op_first;
  logic        op_last;
  logic        op_cross;
  logic        op_band;
  logic [31:0] op_sample;
  logic [31:0] op_coef;
  logic [31:0] op_observation;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      op_cross <= 1'b0;
      op_band <= 1'b0;
      op_sample <= '0;
      op_coef <= '0;
      op_observation <= '0;
    end else if (advance_operand) begin
      op_valid <= state == RUN;
      op_first <= step[2:0] == 3'd0;
      op_last <= step[2:0] == 3'd7;
      op_cross <= cross_step;
      op_band <= band;
      op_sample <= sample_word;
      op_coef <= {reduce_coef(coef_raw_i), reduce_coef(coef_raw_q)};
      if (step[2:0] == 3'd0) begin
        op_observation <= next_observation;
      end
    end
  end

  // Product, two stages
  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
  logic        partial_cross;
  logic        partial_band;
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic        pair_cross;
  logic        pair_band;
  logic [35:0] product_i_sum;
  logic [35:0] product_i_carry;
  logic [35:0] product_q_sum;
  logic [35:0] product_q_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_cross <= 1'b0;
      partial_band <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_cross <= 1'b0;
      pair_band <= 1'b0;
    end else if (advance_linear) begin
      partial_valid <= op_valid;
      partial_first <= op_first;
      partial_last <= op_last;
      partial_cross <= op_cross;
      partial_band <= op_band;
      pair_valid <= partial_valid;
      pair_first <= partial_first;
      pair_last <= partial_last;
      pair_cross <= partial_cross;
      pair_band <= partial_band;
    end
  end

  obs_separation_product u_product (
    .clk(clk),
    .rst(rst),
    .enable_real(advance_real),
    .enable_imag(advance_imag),
    .enable_pair(advance_product),
    .coef_i(op_coef[31:16]),
    .coef_q(op_coef[15:0]),
    .sample_i(op_sample[31:16]),
    .sample_q(op_sample[15:0]),
    .product_i_sum(product_i_sum),
    .product_i_carry(product_i_carry),
    .product_q_sum(product_q_sum),
    .product_q_carry(product_q_carry)
  );

  // Accumulate in carry-save form
  // Each step adds its product pair to the sum pairs through two levels of
  // 3:2 compressors, and the first step of a sample restarts them. The
  // linear pair starts from v << 12 and takes off every product, linear and
  // cross, as ~sum + ~carry + 2, so it ends as e - imd without a separate
  // subtract. The two free low bits of the new carry vectors add the 2.
  function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    logic [35:0] sum;
    logic [35:0] carry;

    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic        acc_valid;
  logic        acc_last;
  logic        acc_band;
  logic [35:0] lin_i_pair [2];
  logic [35:0] lin_q_pair [2];
  logic [35:0] imd_i_pair [2];
  logic [35:0] imd_q_pair [2];
  logic [35:0] lin_i_next [2];
  logic [35:0] lin_q_next [2];
  logic [35:0] imd_i_next [2];
  logic [35:0] imd_q_next [2];

  // linear pairs
  always_comb begin
    logic [35:0] base [2];
    logic [35:0] level [2];
    logic [35:0] carry;

    base[0] = pair_first ? 36'($signed({op_observation[31:16], 12'd0})) : lin_i_pair[0];
    base[1] = pair_first ? 36'd0 : lin_i_pair[1];
    {level[1], level[0]} = compress(base[0], base[1], ~product_i_sum);
    {carry, lin_i_next[0]} = compress(level[0], level[1] | 36'd1, ~product_i_carry);
    lin_i_next[1] = carry | 36'd1;

    base[0] = pair_first ? 36'($signed({op_observation[15:0], 12'd0})) : lin_q_pair[0];
    base[1] = pair_first ? 36'd0 : lin_q_pair[1];
    {level[1], level[0]} = compress(base[0], base[1], ~product_q_sum);
    {carry, lin_q_next[0]} = compress(level[0], level[1] | 36'd1, ~product_q_carry);
    lin_q_next[1] = carry | 36'd1;
  end

  // cross pairs, which take only the cross products
  always_comb begin
    logic [35:0] base [2];
    logic [35:0] term [2];
    logic [35:0] level [2];

    base[0] = pair_first ? 36'd0 : imd_i_pair[0];
    base[1] = pair_first ? 36'd0 : imd_i_pair[1];
    term[0] = pair_cross ? product_i_sum : 36'd0;
    term[1] = pair_cross ? product_i_carry : 36'd0;
    {level[1], level[0]} = compress(base[0], base[1], term[0]);
    {imd_i_next[1], imd_i_next[0]} = compress(level[0], level[1], term[1]);

    base[0] = pair_first ? 36'd0 : imd_q_pair[0];
    base[1] = pair_first ? 36'd0 : imd_q_pair[1];
    term[0] = pair_cross ? product_q_sum : 36'd0;
    term[1] = pair_cross ? product_q_carry : 36'd0;
    {level[1], level[0]} = compress(base[0], base[1], term[0]);
    {imd_q_next[1], imd_q_next[0]} = compress(level[0], level[1], term[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
      acc_last <= 1'b0;
      acc_band <= 1'b0;
      for (int part = 0; part < 2; part++) begin
        lin_i_pair[part] <= '0;
        lin_q_pair[part] <= '0;
      end
    end else if (advance_linear) begin
      acc_valid <= pair_valid;
      acc_last <= pair_last;
      acc_band <= pair_band;
      if (pair_valid) begin
        for (int part = 0; part < 2; part++) begin
          lin_i_pair[part] <= lin_i_next[part];
          lin_q_pair[part] <= lin_q_next[part];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int part = 0; part < 2; part++) begin
        imd_i_pair[part] <= '0;
        imd_q_pair[part] <= '0;
      end
    end else if (advance_cross & pair_valid) begin
      for (int part = 0; part < 2; part++) begin
        imd_i_pair[part] <= imd_i_next[part];
        imd_q_pair[part] <= imd_q_next[part];
      end
    end
  end

  // Resolve the sums of a finished sample
  // Each pair is added in two stages split at bit 18, with the carry of the
  // low half registered, because the whole 36-bit add does not fit one cycle
  // after placement.
  localparam int LOW_BITS = 18;

  logic                         half_valid;
  logic                         half_band;
  logic [LOW_BITS:0]            lin_i_low;
  logic [LOW_BITS:0]            lin_q_low;
  logic [LOW_BITS:0]            imd_i_low;
  logic [LOW_BITS:0]            imd_q_low;
  logic [LIN_BITS-LOW_BITS-1:0] lin_i_high [2];
  logic [LIN_BITS-LOW_BITS-1:0] lin_q_high [2];
  logic [IMD_BITS-LOW_BITS-1:0] imd_i_high [2];
  logic [IMD_BITS-LOW_BITS-1:0] imd_q_high [2];

  // Add the low halves
  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      half_band <= 1'b0;
      lin_i_low <= '0;
      lin_q_low <= '0;
      imd_i_low <= '0;
      imd_q_low <= '0;
      for (int part = 0; part < 2; part++) begin
        lin_i_high[part] <= '0;
        lin_q_high[part] <= '0;
        imd_i_high[part] <= '0;
        imd_q_high[part] <= '0;
      end
    end else if (advance_resolve) begin
      half_valid <= acc_valid & acc_last;
      half_band <= acc_band;
      if (acc_valid & acc_last) begin
        lin_i_low <= {1'b0, lin_i_pair[0][LOW_BITS-1:0]} + {1'b0, lin_i_pair[1][LOW_BITS-1:0]};
        lin_q_low <= {1'b0, lin_q_pair[0][LOW_BITS-1:0]} + {1'b0, lin_q_pair[1][LOW_BITS-1:0]};
        imd_i_low <= {1'b0, imd_i_pair[0][LOW_BITS-1:0]} + {1'b0, imd_i_pair[1][LOW_BITS-1:0]};
        imd_q_low <= {1'b0, imd_q_pair[0][LOW_BITS-1:0]} + {1'b0, imd_q_pair[1][LOW_BITS-1:0]};
        for (int part = 0; part < 2; part++) begin
          lin_i_high[part] <= lin_i_pair[part][LIN_BITS-1:LOW_BITS];
          lin_q_high[part] <= lin_q_pair[part][LIN_BITS-1:LOW_BITS];
          imd_i_high[part] <= imd_i_pair[part][IMD_BITS-1:LOW_BITS];
          imd_q_high[part] <= imd_q_pair[part][IMD_BITS-1:LOW_BITS];
        end
      end
    end
  end

  // Add the high halves with the low carry
  logic                       sum_valid;
  logic                       sum_band;
  logic signed [LIN_BITS-1:0] lin_i;
  logic signed [LIN_BITS-1:0] lin_q;
  logic signed [IMD_BITS-1:0] imd_i;
  logic signed [IMD_BITS-1:0] imd_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_band <= 1'b0;
      lin_i <= '0;
      lin_q <= '0;
      imd_i <= '0;
      imd_q <= '0;
    end else if (advance_sum) begin
      sum_valid <= half_valid;
      sum_band <= half_band;
      if (half_valid) begin
        lin_i <= {lin_i_high[0] + lin_i_high[1] + (LIN_BITS-LOW_BITS)'(lin_i_low[LOW_BITS]), lin_i_low[LOW_BITS-1:0]};
        lin_q <= {lin_q_high[0] + lin_q_high[1] + (LIN_BITS-LOW_BITS)'(lin_q_low[LOW_BITS]), lin_q_low[LOW_BITS-1:0]};
        imd_i <= {imd_i_high[0] + imd_i_high[1] + (IMD_BITS-LOW_BITS)'(imd_i_low[LOW_BITS]), imd_i_low[LOW_BITS-1:0]};
        imd_q <= {imd_q_high[0] + imd_q_high[1] + (IMD_BITS-LOW_BITS)'(imd_q_low[LOW_BITS]), imd_q_low[LOW_BITS-1:0]};
      end
    end
  end

  // Saturate to 32 bits
  function automatic logic [31:0] saturate(input logic signed [LIN_BITS-1:0] value);
    if ((&value[LIN_BITS-1:31]) | ~(|value[LIN_BITS-1:31])) begin
      return value[31:0];
    end
    return value[LIN_BITS-1] ? 32'h80000000 : 32'h7fffffff;
  endfunction

  logic [127:0] result;

  assign result = {saturate(lin_i), saturate(lin_q), saturate(LIN_BITS'(imd_i)), saturate(LIN_BITS'(imd_q))};

  // Output streams
  logic push0;
  logic push1;
  logic ready0;
  logic ready1;
  logic ready0_next;
  logic ready1_next;

  assign push0 = sum_valid & ~sum_band;
  assign push1 = sum_valid & sum_band;

  // Stall
  // Everything stalls while the finished sample cannot enter its stream. The
  // copies take the next value of ~sum_valid | ready of its band, so each
  // equals that stall term in every cycle. Reset leaves sum_valid low, so
  // they reset to 1.
  logic sum_valid_next;
  logic sum_band_next;
  logic advance_next;

  assign sum_valid_next = advance_control ? half_valid : sum_valid;
  assign sum_band_next = advance_control ? half_band : sum_band;
  assign advance_next = ~sum_valid_next | (sum_band_next ? ready1_next : ready0_next);

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_control <= 1'b1;
      advance_operand <= 1'b1;
      advance_real <= 1'b1;
      advance_imag <= 1'b1;
      advance_product <= 1'b1;
      advance_linear <= 1'b1;
      advance_cross <= 1'b1;
      advance_resolve <= 1'b1;
      advance_sum <= 1'b1;
    end else begin
      advance_control <= advance_next;
      advance_operand <= advance_next;
      advance_real <= advance_next;
      advance_imag <= advance_next;
      advance_product <= advance_next;
      advance_linear <= advance_next;
      advance_cross <= advance_next;
      advance_resolve <= advance_next;
      advance_sum <= advance_next;
    end
  end

  obs_skid #(
    .WIDTH(128)
  ) u_err0_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(push0),
    .in_ready(ready0),
    .in_ready_next(ready0_next),
    .in_data(result),
    .out_valid(err0_valid),
    .out_ready(err0_ready),
    .out_data({err0_lin_i, err0_lin_q, err0_imd_i, err0_imd_q})
  );

  obs_skid #(
    .WIDTH(128)
  ) u_err1_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(push1),
    .in_ready(ready1),
    .in_ready_next(ready1_next),
    .in_data(result),
    .out_valid(err1_valid),
    .out_ready(err1_ready),
    .out_data({err1_lin_i, err1_lin_q, err1_imd_i, err1_imd_q})
  );

  // finish once band 1's last sample has left its skid buffer
  assign done = (state == DRAIN) & ~op_valid & ~partial_valid & ~pair_valid & ~acc_valid & ~half_valid & ~sum_valid & ~err1_valid;

endmodule
