// MAC engine

module obs_mac_engine
  import obs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         start_align,
  output logic         align_done,
  input  logic         start_accumulate,
  output logic         accumulate_done,
  input  logic         clear,

  output logic [3:0]   measured_lag0,
  output logic [3:0]   measured_lag1,
  output logic [3:0]   locked_lag0,
  output logic [3:0]   locked_lag1,
  output logic         empty0,
  output logic         empty1,
  output logic         sat0,
  output logic         sat1,

  input  logic         sol_valid,
  input  logic         sol_first,
  input  logic         sol_last,
  input  logic [31:0]  sol_a,
  input  logic [31:0]  sol_b,
  input  logic [35:0]  sol_init_i,
  input  logic [35:0]  sol_init_q,
  output logic         sol_result_valid,
  output logic [35:0]  sol_result_i,
  output logic [35:0]  sol_result_q,

  output logic         reference_ce,
  output logic         reference_we,
  output logic [7:0]   reference_addr,
  output logic [127:0] reference_wdata,
  input  logic [127:0] reference_rdata,

  output logic         product_self_ce,
  output logic         product_self_we,
  output logic [7:0]   product_self_addr,
  output logic [127:0] product_self_wdata,
  input  logic [127:0] product_self_rdata,

  output logic         product_cross_ce,
  output logic         product_cross_we,
  output logic [7:0]   product_cross_addr,
  output logic [127:0] product_cross_wdata,
  input  logic [127:0] product_cross_rdata,

  output logic         band_store_ce,
  output logic         band_store_we,
  output logic [7:0]   band_store_addr,
  output logic [127:0] band_store_wdata,
  input  logic [127:0] band_store_rdata,

  output logic         accumulator_ce,
  output logic         accumulator_we,
  output logic [7:0]   accumulator_addr,
  output logic [127:0] accumulator_wdata,
  input  logic [127:0] accumulator_rdata
);

  localparam int LANES = MAC_LANES;
  localparam logic signed [9:0] ALIGN_LAST = 10'(ALIGN_SAMPLES - 1);
  localparam logic signed [9:0] SAMPLE_LAST = 10'(BAND_SAMPLES - 1);

  // Accumulation sums samples 3 to 496 of each 512-sample pass
  localparam logic signed [9:0] SUM_FIRST = 10'sd3;
  localparam logic signed [9:0] SUM_LAST = 10'(ALIGN_SAMPLES - 1);

  // Alignment runs each pass this many samples early when the lane samples
  // of a cycle can straddle two band store rows, so that the window rows are
  // loaded by sample 0.
  localparam int WARM = (LANES % 4 == 0) ? 0 : LANES - 1;

  // Lane select codes, columns are 0 to 11
  localparam logic [3:0] SEL_OWN = 4'd12;
  localparam logic [3:0] SEL_V = 4'd13;
  localparam logic [3:0] SEL_ZERO = 4'd14;
  localparam logic [3:0] SEL_PORT = 4'd15;

  // Entry to column pair, upper triangle row by row, then the cross vector
  function automatic logic [7:0] entry_pair(input logic [6:0] entry);
    logic [7:0] pair;

    pair = {SEL_ZERO, SEL_ZERO};
    for (int row = 0; row < COLUMNS; row++) begin
      for (int column = row; column < COLUMNS; column++) begin
        if (int'(entry) == row * COLUMNS - row * (row - 1) / 2 + column - row) begin
          pair = {4'(row), 4'(column)};
        end
      end
      if (int'(entry) == GRAM_ENTRIES + row) begin
        pair = {4'(row), SEL_V};
      end
    end
    return pair;
  endfunction

  // One-hot select, none for zero
  function automatic logic [15:0] one_hot(input logic [3:0] code);
    return (code == SEL_ZERO) ? 16'd0 : 16'd1 << code;
  endfunction

  // Pick one operand from the basis bus as a flat AND-OR, because this sits
  // on the one-cycle path from the SRAM read data to the operand register
  function automatic logic [31:0] pick(
    input logic [15:0]           select,
    input logic [32*COLUMNS-1:0] columns,
    input logic [31:0]           own,
    input logic [31:0]           observation,
    input logic [31:0]           port
  );
    logic [31:0] value;

    value = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      value |= {32{select[column]}} & columns[32 * column +: 32];
    end
    value |= {32{select[SEL_OWN]}} & own;
    value |= {32{select[SEL_V]}} & observation;
    value |= {32{select[SEL_PORT]}} & port;
    return value;
  endfunction

  // Run state, offset places the band store sample of lane MAC_LANES - 1
  logic              running;
  logic              issuing;
  logic              accumulating;
  logic              band;
  logic [6:0]        base;
  logic signed [9:0] sample;
  logic signed [6:0] offset;
  logic              finished;

  // Lag of each band for this accumulation
  logic [3:0]        lag0;
  logic [3:0]        lag1;

  assign lag0 = empty0 ? measured_lag0 : locked_lag0;
  assign lag1 = empty1 ? measured_lag1 : locked_lag1;

  // Pass and band ends
  logic [6:0]        limit;
  logic              pass_end;
  logic              band_end;
  logic [6:0]        next_base;
  logic signed [9:0] first_sample;

  assign limit = accumulating ? 7'(ENTRIES) : 7'(LAGS);
  assign pass_end = sample == (accumulating ? SAMPLE_LAST : ALIGN_LAST);
  assign next_base = base + 7'(LANES);
  assign band_end = next_base >= limit;
  assign first_sample = accumulating ? 10'sd0 : -10'(WARM);

  // Bands lock on the first accumulation after a clear
  logic              lock0;
  logic              lock1;

  assign lock0 = start_accumulate & empty0;
  assign lock1 = issuing & accumulating & pass_end & band_end & ~band & empty1;

  // Sequence passes
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      issuing <= 1'b0;
      accumulating <= 1'b0;
      band <= 1'b0;
      base <= '0;
      sample <= '0;
      offset <= '0;
    end else if (start_align | start_accumulate) begin
      running <= 1'b1;
      issuing <= 1'b1;
      accumulating <= start_accumulate;
      band <= 1'b0;
      base <= '0;
      sample <= start_accumulate ? 10'sd0 : -10'(WARM);
      offset <= start_accumulate ? $signed({3'b000, lag0}) - 7'sd1 : 7'(LANES - 1);
    end else begin
      if (finished) begin
        running <= 1'b0;
      end
      if (issuing) begin
        if (pass_end) begin
          sample <= first_sample;
          if (band_end) begin
            base <= '0;
            band <= 1'b1;
            offset <= accumulating ? $signed({3'b000, lag1}) - 7'sd1 : 7'(LANES - 1);
            if (band) begin
              issuing <= 1'b0;
            end
          end else begin
            base <= next_base;
            if (~accumulating) begin
              offset <= offset + 7'(LANES);
            end
          end
        end else begin
          sample <= sample + 10'sd1;
        end
      end
    end
  end

  // Band store sample at the top of the lane window
  logic signed [10:0] top;
  logic               top_in_band;

  assign top = {sample[9], sample} + {{4{offset[6]}}, offset};
  assign top_in_band = top[10:9] == 2'b00;

  // Samples that the lanes add
  logic               beat;
  logic               beat_first;

  assign beat_first = sample == (accumulating ? SUM_FIRST : 10'sd0);
  assign beat = issuing & (sample >= (accumulating ? SUM_FIRST : 10'sd0)) & (sample <= SUM_LAST);

  // Alignment also reads the band store in the warm-up samples
  logic        store_read;

  assign store_read = accumulating ? beat : issuing & top_in_band;

  // SRAM requests and issue stage
  logic        issue_active;
  logic        issue_beat;
  logic        issue_first;
  logic        issue_last;
  logic [1:0]  issue_phase;
  logic [1:0]  issue_store_phase;
  logic [7:0]  basis_addr;
  logic [7:0]  product_addr;
  logic        product_ce;

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_ce <= 1'b0;
      basis_addr <= '0;
      product_ce <= 1'b0;
      product_addr <= '0;
      band_store_ce <= 1'b0;
      band_store_addr <= '0;
      issue_active <= 1'b0;
      issue_beat <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_phase <= '0;
      issue_store_phase <= '0;
    end else begin
      reference_ce <= beat;
      basis_addr <= beat ? {band, sample[8:2]} : 8'd0;
      product_ce <= beat & accumulating;
      product_addr <= (beat & accumulating) ? {band, sample[8:2]} : 8'd0;
      band_store_ce <= store_read;
      band_store_addr <= store_read ? {band, top[8:2]} : 8'd0;
      issue_active <= issuing;
      issue_beat <= beat;
      issue_first <= beat & beat_first;
      issue_last <= beat & (sample == SUM_LAST);
      issue_phase <= sample[1:0];
      issue_store_phase <= top[1:0];
    end
  end

  assign reference_we = 1'b0;
  assign reference_addr = basis_addr;
  assign reference_wdata = '0;
  assign product_self_ce = product_ce;
  assign product_self_we = 1'b0;
  assign product_self_addr = product_addr;
  assign product_self_wdata = '0;
  assign product_cross_ce = product_ce;
  assign product_cross_we = 1'b0;
  assign product_cross_addr = product_addr;
  assign product_cross_wdata = '0;
  assign band_store_we = 1'b0;
  assign band_store_wdata = '0;

  // Decode the lane select codes from the pass base in the issue stage, so
  // that the entry table and the one-hot decode fall in separate cycles
  logic [3:0] issue_select_a [LANES];
  logic [3:0] issue_select_b [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    logic [6:0] index;
    logic [3:0] pair_a;
    logic [3:0] pair_b;
    logic       lag_valid;

    assign index = base + 7'(lane);
    assign {pair_a, pair_b} = entry_pair(index);
    assign lag_valid = index < 7'(LAGS);

    always_ff @(posedge clk) begin
      if (rst) begin
        issue_select_a[lane] <= SEL_ZERO;
        issue_select_b[lane] <= SEL_ZERO;
      end else if (accumulating) begin
        issue_select_a[lane] <= pair_a;
        issue_select_b[lane] <= pair_b;
      end else begin
        issue_select_a[lane] <= lag_valid ? 4'd0 : SEL_ZERO;
        issue_select_b[lane] <= lag_valid ? SEL_OWN : SEL_ZERO;
      end
    end
  end

  // Select the solver port on lane 0 while the engine is idle
  logic [15:0] idle_select [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_idle
    assign idle_select[lane] = (lane == 0) ? one_hot(SEL_PORT) : 16'd0;
  end

  // Read data stage
  logic       read_store;
  logic       read_beat;
  logic       read_first;
  logic       read_last;
  logic [3:0]  read_phase;
  logic [3:0]  read_store_phase;
  logic [15:0] read_select_a [LANES];
  logic [15:0] read_select_b [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_store <= 1'b0;
      read_beat <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_phase <= '0;
      read_store_phase <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        read_select_a[lane] <= '0;
        read_select_b[lane] <= '0;
      end
    end else begin
      read_store <= band_store_ce;
      read_beat <= issue_beat;
      read_first <= issue_first;
      read_last <= issue_last;
      read_phase <= 4'd1 << issue_phase;
      read_store_phase <= 4'd1 << issue_store_phase;
      for (int lane = 0; lane < LANES; lane++) begin
        read_select_a[lane] <= issue_active ? one_hot(issue_select_a[lane]) : idle_select[lane];
        read_select_b[lane] <= issue_active ? one_hot(issue_select_b[lane]) : idle_select[lane];
      end
    end
  end

  // Basis bus and band store samples
  logic [32*COLUMNS-1:0] basis;
  logic [32*LANES-1:0]   samples;

  obs_basis u_basis (
    .clk(clk),
    .rst(rst),
    .reference_rdata(reference_rdata),
    .product_self_rdata(product_self_rdata),
    .product_cross_rdata(product_cross_rdata),
    .band_store_rdata(band_store_rdata),
    .sample_phase(read_phase),
    .row_advance(read_beat & read_phase[3]),
    .store_phase(read_store_phase),
    .store_advance(read_store & read_store_phase[3]),
    .basis(basis),
    .samples(samples)
  );

  // Lanes, lane 0 serves the solver while the engine is idle
  logic        lane_valid [LANES];
  logic [35:0] lane_i [LANES];
  logic [35:0] lane_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] port_a;
    logic [31:0] port_b;
    logic        in_valid;
    logic        in_first;
    logic        in_last;
    logic [35:0] init_i;
    logic [35:0] init_q;

    if (lane == 0) begin : g_port
      assign port_a = sol_a;
      assign port_b = sol_b;
      assign in_valid = running ? read_beat : sol_valid;
      assign in_first = running ? read_first : sol_first;
      assign in_last = running ? read_last : sol_last;
      assign init_i = running ? 36'd0 : sol_init_i;
      assign init_q = running ? 36'd0 : sol_init_q;
    end else begin : g_engine
      assign port_a = '0;
      assign port_b = '0;
      assign in_valid = read_beat;
      assign in_first = read_first;
      assign in_last = read_last;
      assign init_i = '0;
      assign init_q = '0;
    end

    obs_mac_lane #(
      .INIT_INPUT(lane == 0)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .in_valid(in_valid),
      .in_first(in_first),
      .in_last(in_last),
      .in_a(pick(read_select_a[lane], basis, samples[32 * lane +: 32], samples[32 * (LANES - 1) +: 32], port_a)),
      .in_b(pick(read_select_b[lane], basis, samples[32 * lane +: 32], samples[32 * (LANES - 1) +: 32], port_b)),
      .in_init_i(init_i),
      .in_init_q(init_q),
      .result_valid(lane_valid[lane]),
      .result_i(lane_i[lane]),
      .result_q(lane_q[lane])
    );
  end

  // A solver result comes 4 cycles after the last beat of its dot product
  assign sol_result_valid = lane_valid[0] & ~running;
  assign sol_result_i = lane_i[0];
  assign sol_result_q = lane_q[0];

  // Pass results, shifted out one entry at a time
  logic [6:0]  retire_base;
  logic        retire_band;
  logic        retire_final;
  logic        load;
  logic [35:0] bank_i [LANES];
  logic [35:0] bank_q [LANES];
  logic [2:0]  bank_count;
  logic [6:0]  bank_index;
  logic        bank_band;
  logic        head_valid;
  logic        head_useful;
  logic        take;
  logic        update_take;

  assign load = running & lane_valid[0];
  assign head_valid = bank_count != 3'd0;
  assign head_useful = head_valid & (bank_index < limit);
  assign take = head_valid & (~head_useful | ~accumulating | update_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_count <= '0;
      bank_index <= '0;
      bank_band <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_i[lane] <= '0;
        bank_q[lane] <= '0;
      end
    end else if (load) begin
      bank_count <= 3'(LANES);
      bank_index <= retire_base;
      bank_band <= retire_band;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_i[lane] <= lane_i[lane];
        bank_q[lane] <= lane_q[lane];
      end
    end else if (take) begin
      bank_count <= bank_count - 3'd1;
      bank_index <= bank_index + 7'd1;
      for (int lane = 0; lane < LANES - 1; lane++) begin
        bank_i[lane] <= bank_i[lane + 1];
        bank_q[lane] <= bank_q[lane + 1];
      end
    end
  end

  // Passes retire in issue order
  always_ff @(posedge clk) begin
    if (rst | start_align | start_accumulate) begin
      retire_base <= '0;
      retire_band <= 1'b0;
      retire_final <= 1'b0;
    end else if (load) begin
      if (retire_base + 7'(LANES) >= limit) begin
        retire_base <= '0;
        retire_band <= 1'b1;
        retire_final <= retire_band;
      end else begin
        retire_base <= retire_base + 7'(LANES);
      end
    end
  end

  // Alignment peak
  logic peak_busy;

  obs_engine_peak u_peak (
    .clk(clk),
    .rst(rst),
    .in_valid(head_useful & ~accumulating),
    .in_band(bank_band),
    .in_lag(bank_index[3:0]),
    .in_i(bank_i[0]),
    .in_q(bank_q[0]),
    .busy(peak_busy),
    .measured_lag0(measured_lag0),
    .measured_lag1(measured_lag1)
  );

  // Accumulator update
  logic update_busy;
  logic update_band;
  logic update_stored;
  logic update_saturated;

  obs_engine_update u_update (
    .clk(clk),
    .rst(rst),
    .in_valid(head_useful & accumulating),
    .in_band(bank_band),
    .in_entry(bank_index),
    .in_i(bank_i[0]),
    .in_q(bank_q[0]),
    .in_empty(bank_band ? empty1 : empty0),
    .in_take(update_take),
    .busy(update_busy),
    .event_band(update_band),
    .stored(update_stored),
    .saturated(update_saturated),
    .accumulator_ce(accumulator_ce),
    .accumulator_we(accumulator_we),
    .accumulator_addr(accumulator_addr),
    .accumulator_wdata(accumulator_wdata),
    .accumulator_rdata(accumulator_rdata)
  );

  // Done once every pass is retired and stored
  assign finished = running & ~issuing & retire_final & ~head_valid & ~peak_busy & ~update_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_done <= 1'b0;
      accumulate_done <= 1'b0;
    end else begin
      align_done <= finished & ~accumulating;
      accumulate_done <= finished & accumulating;
    end
  end

  // Empty, saturation and locked lags
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      empty0 <= 1'b1;
      empty1 <= 1'b1;
      sat0 <= 1'b0;
      sat1 <= 1'b0;
      locked_lag0 <= '0;
      locked_lag1 <= '0;
    end else begin
      if (lock0) begin
        locked_lag0 <= measured_lag0;
      end
      if (lock1) begin
        locked_lag1 <= measured_lag1;
      end
      if (update_stored & ~update_band) begin
        empty0 <= 1'b0;
      end
      if (update_stored & update_band) begin
        empty1 <= 1'b0;
      end
      if (update_saturated & ~update_band) begin
        sat0 <= 1'b1;
      end
      if (update_saturated & update_band) begin
        sat1 <= 1'b1;
      end
    end
  end

endmodule
