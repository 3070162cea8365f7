// Meadowlark-OBS top-level testbench

`timescale 1ns/1ps

module obs_analyzer_tb;

  // Capture and stream sizes
  localparam int CAPTURE = 2048;
  localparam int SLOTS = 512;
  localparam int BEATS = 24;
  localparam int MAX_UPDATES = 8;
  localparam int CASE_SLOTS = 4;
  localparam int ZERO_SLOT = CASE_SLOTS - 1;
  localparam int MAX_ENTRIES = 48;

  // Lane count that the throughput figure was written for
  localparam int MAC_LANES_EXPECTED = 3;

  // Update time of the workload run in the schedule table, exact because
  // every phase of a full update without a pivot failure has a fixed length
  localparam longint WORKLOAD_CYCLES = 46016;

  // Register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_FREQ0 = 10'h002;
  localparam logic [9:0] ADDR_FREQ1 = 10'h003;
  localparam logic [9:0] ADDR_LOAD = 10'h004;
  localparam logic [9:0] ADDR_COMMIT = 10'h008;
  localparam logic [9:0] ADDR_RING_STATUS = 10'h009;
  localparam logic [9:0] ADDR_STATE = 10'h010;
  localparam logic [9:0] ADDR_FLAGS = 10'h011;
  localparam logic [9:0] ADDR_LAGS = 10'h012;
  localparam logic [9:0] ADDR_UPDATE_COUNT = 10'h013;
  localparam logic [9:0] ADDR_COMMIT_AT = 10'h014;
  localparam logic [9:0] ADDR_CLEAR_AT = 10'h015;
  localparam logic [9:0] ADDR_ACTIVE_CTRL = 10'h016;
  localparam logic [9:0] ADDR_ACTIVE_FREQ0 = 10'h017;
  localparam logic [9:0] ADDR_ACTIVE_FREQ1 = 10'h018;
  localparam logic [9:0] ADDR_ACTIVE_LOAD = 10'h019;
  localparam logic [9:0] ADDR_UPDATE_CYCLES = 10'h01A;
  localparam logic [9:0] ADDR_PHASE0 = 10'h01B;

  // Register values
  localparam logic [31:0] ID_VALUE = 32'h0B5A_0001;
  localparam logic [31:0] COMMIT_BIT = 32'h1;
  localparam logic [31:0] CLEAR_BIT = 32'h2;
  localparam logic [31:0] FLAGS_RESET = 32'h180;
  localparam logic [31:0] FLAGS_PIVOTS = 32'h00C;

  // Reset state of a clock edge
  localparam int WINDOW_NORMAL = 0;
  localparam int WINDOW_UNSURE = 1;
  localparam int WINDOW_RESET = 2;

  // Checking limits
  localparam int CYCLES_TOLERANCE = 4;
  localparam int STATUS_SETTLE = 8;
  localparam int FIRST_CAPTURE_LIMIT = 132;

  typedef struct packed {
    logic [31:0] ctrl;
    logic [31:0] freq0;
    logic [31:0] freq1;
    logic [31:0] load;
  } config_t;

  localparam config_t CONFIG_RESET = '{ctrl: 32'h0, freq0: 32'h0, freq1: 32'h0, load: 32'h10};

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic obs_valid = 1'b0;
  logic [11:0] obs_i = '0;
  logic [11:0] obs_q = '0;
  logic ref0_valid = 1'b0;
  logic [15:0] ref0_i = '0;
  logic [15:0] ref0_q = '0;
  logic ref1_valid = 1'b0;
  logic [15:0] ref1_i = '0;
  logic [15:0] ref1_q = '0;
  logic err0_ready = 1'b0;
  logic err1_ready = 1'b0;
  logic coef_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_frame = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  logic err0_valid;
  logic [31:0] err0_lin_i;
  logic [31:0] err0_lin_q;
  logic [31:0] err0_imd_i;
  logic [31:0] err0_imd_q;
  logic err1_valid;
  logic [31:0] err1_lin_i;
  logic [31:0] err1_lin_q;
  logic [31:0] err1_imd_i;
  logic [31:0] err1_imd_q;
  logic coef_valid;
  logic coef_last;
  logic [63:0] coef_data;
  logic ring_out_valid;
  logic [47:0] ring_out_frame;
  logic [15:0] scan_out;

  obs_analyzer dut (
    .clk(clk),
    .rst_n(rst_n),
    .obs_valid(obs_valid),
    .obs_i(obs_i),
    .obs_q(obs_q),
    .ref0_valid(ref0_valid),
    .ref0_i(ref0_i),
    .ref0_q(ref0_q),
    .ref1_valid(ref1_valid),
    .ref1_i(ref1_i),
    .ref1_q(ref1_q),
    .err0_valid(err0_valid),
    .err0_ready(err0_ready),
    .err0_lin_i(err0_lin_i),
    .err0_lin_q(err0_lin_q),
    .err0_imd_i(err0_imd_i),
    .err0_imd_q(err0_imd_q),
    .err1_valid(err1_valid),
    .err1_ready(err1_ready),
    .err1_lin_i(err1_lin_i),
    .err1_lin_q(err1_lin_q),
    .err1_imd_i(err1_imd_i),
    .err1_imd_q(err1_imd_q),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_last(coef_last),
    .coef_data(coef_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 0.909;
  real clk_high_ns = 0.454;
  real clk_low_ns = 0.455;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 0.0;
  real reset_min_ns = 40.0;
  real watchdog_ns = 3000000.0;
  real idle_limit_ns = 300000.0;
  int stop_mismatches = 60;
  int shown_mismatches = 12;

  // Messages
  int mismatches = 0;
  realtime last_progress = 0;

  function automatic string stamp();
    return $sformatf("%10.3f us", $realtime / 1000.0);
  endfunction

  function automatic void note(string message);
    $display("[%s] %s: %s", stamp(), test_name, message);
  endfunction

  function automatic void mismatch(string message);
    mismatches++;
    if (mismatches <= shown_mismatches)
      $display("[%s] %s: MISMATCH %s", stamp(), test_name, message);
    if (mismatches == shown_mismatches)
      $display("[%s] %s: further mismatches are counted only", stamp(), test_name);
  endfunction

  // Print the verdict ahead of $error, which stops a Verilator run at once
  function automatic void finish_bench();
    if (mismatches == 0) begin
      $display("[%s] %s: done", stamp(), test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", mismatches, test_name);
      $error("%0d mismatches in test %s", mismatches, test_name);
    end
    $finish;
  endfunction

  // Configuration helpers
  function automatic config_t config_fields(config_t value);
    config_t fields;
    fields.ctrl = value.ctrl & 32'h1;
    fields.freq0 = value.freq0 & 32'hFFFF;
    fields.freq1 = value.freq1 & 32'hFFFF;
    fields.load = value.load & 32'hFFFF;
    return fields;
  endfunction

  function automatic bit config_same(config_t left, config_t right);
    return config_fields(left) == config_fields(right);
  endfunction

  function automatic string config_text(config_t value);
    config_t fields;
    fields = config_fields(value);
    return $sformatf("CTRL %0h FREQ0 %04h FREQ1 %04h LOAD %04h", fields.ctrl, fields.freq0,
                     fields.freq1, fields.load);
  endfunction

  function automatic config_t random_config(bit enable);
    config_t value;
    value.ctrl = {31'b0, enable};
    value.freq0 = $urandom & 32'hFFFF;
    value.freq1 = $urandom & 32'hFFFF;
    value.load = $urandom & 32'hFFFF;
    return value;
  endfunction

  function automatic logic [31:0] field_mask(logic [9:0] address);
    case (address)
      ADDR_CTRL, ADDR_ACTIVE_CTRL: return 32'h1;
      ADDR_FREQ0, ADDR_FREQ1, ADDR_LOAD: return 32'hFFFF;
      ADDR_ACTIVE_FREQ0, ADDR_ACTIVE_FREQ1, ADDR_ACTIVE_LOAD: return 32'hFFFF;
      ADDR_RING_STATUS: return 32'h3;
      ADDR_STATE: return 32'h3F;
      ADDR_FLAGS: return 32'h1FF;
      ADDR_LAGS: return 32'hFFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Case data
  logic [31:0] case_params [CASE_SLOTS][10];
  string case_names [CASE_SLOTS];
  logic [24:0] obs_words [CASE_SLOTS * MAX_UPDATES * CAPTURE];
  logic [32:0] ref0_words [CASE_SLOTS * MAX_UPDATES * SLOTS];
  logic [32:0] ref1_words [CASE_SLOTS * MAX_UPDATES * SLOTS];
  logic [63:0] coef_words [CASE_SLOTS * MAX_UPDATES * BEATS];
  logic [127:0] err0_words [CASE_SLOTS * MAX_UPDATES * SLOTS];
  logic [127:0] err1_words [CASE_SLOTS * MAX_UPDATES * SLOTS];
  logic [31:0] status_words [CASE_SLOTS * MAX_UPDATES * 4];

  logic [31:0] read_params [10];
  logic [24:0] read_obs [MAX_UPDATES * CAPTURE];
  logic [32:0] read_ref0 [MAX_UPDATES * SLOTS];
  logic [32:0] read_ref1 [MAX_UPDATES * SLOTS];
  logic [63:0] read_coef [MAX_UPDATES * BEATS];
  logic [127:0] read_err0 [MAX_UPDATES * SLOTS];
  logic [127:0] read_err1 [MAX_UPDATES * SLOTS];
  logic [31:0] read_status [MAX_UPDATES * 4];

  task automatic load_case(input int slot, input string name);
    string folder;
    int handle;
    int updates;
    int base;

    // Check the folder first, to fail with a readable message
    folder = {"tests/cases/", name, "/"};
    handle = $fopen({folder, "params.hex"}, "r");
    if (handle == 0) begin
      mismatch($sformatf("case %s is missing (run model/gen_cases.py)", name));
      finish_bench();
    end
    $fclose(handle);

    // Read every file of the case
    $readmemh({folder, "params.hex"}, read_params);
    updates = read_params[0];
    if (updates < 1 || updates > MAX_UPDATES) begin
      mismatch($sformatf("case %s has %0d updates, the bench holds 1 to %0d", name, updates,
                         MAX_UPDATES));
      finish_bench();
    end
    $readmemh({folder, "obs.hex"}, read_obs);
    $readmemh({folder, "ref0.hex"}, read_ref0);
    $readmemh({folder, "ref1.hex"}, read_ref1);
    $readmemh({folder, "coef.hex"}, read_coef);
    $readmemh({folder, "err0.hex"}, read_err0);
    $readmemh({folder, "err1.hex"}, read_err1);
    $readmemh({folder, "status.hex"}, read_status);

    // Copy into the slot
    case_names[slot] = name;
    for (int index = 0; index < 10; index++)
      case_params[slot][index] = read_params[index];
    base = slot * MAX_UPDATES;
    for (int index = 0; index < updates * CAPTURE; index++)
      obs_words[base * CAPTURE + index] = read_obs[index];
    for (int index = 0; index < updates * SLOTS; index++) begin
      ref0_words[base * SLOTS + index] = read_ref0[index];
      ref1_words[base * SLOTS + index] = read_ref1[index];
      err0_words[base * SLOTS + index] = read_err0[index];
      err1_words[base * SLOTS + index] = read_err1[index];
    end
    for (int index = 0; index < updates * BEATS; index++)
      coef_words[base * BEATS + index] = read_coef[index];
    for (int index = 0; index < updates * 4; index++)
      status_words[base * 4 + index] = read_status[index];

    note($sformatf("case %s: %0d updates, %s schedule, NCO %0d and %0d, LOAD %0d, K0 %0d",
                   name, updates, read_params[4][0] ? "fixed" : "free", read_params[1],
                   read_params[2], read_params[3], read_params[5]));
  endtask

  // All-zero update with LOAD 0, where both pivots fail and every output is zero
  function automatic void make_zero_case();
    int base;
    case_names[ZERO_SLOT] = "zero";
    case_params[ZERO_SLOT] = '{32'd1, 32'd1, 32'hFFFF, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
                               32'h1FF};
    base = ZERO_SLOT * MAX_UPDATES;
    for (int index = 0; index < CAPTURE; index++)
      obs_words[base * CAPTURE + index] = '0;
    for (int index = 0; index < SLOTS; index++) begin
      ref0_words[base * SLOTS + index] = '0;
      ref1_words[base * SLOTS + index] = '0;
      err0_words[base * SLOTS + index] = '0;
      err1_words[base * SLOTS + index] = '0;
    end
    for (int index = 0; index < BEATS; index++)
      coef_words[base * BEATS + index] = '0;
    status_words[base * 4 + 0] = 32'h0;
    status_words[base * 4 + 1] = FLAGS_PIVOTS;
    status_words[base * 4 + 2] = 32'h0;
    status_words[base * 4 + 3] = 32'h1;
  endfunction

  function automatic config_t case_config(int slot);
    config_t value;
    value.ctrl = 32'h1;
    value.freq0 = case_params[slot][1];
    value.freq1 = case_params[slot][2];
    value.load = case_params[slot][3];
    return value;
  endfunction

  // Scheduled updates
  int entry_count = 0;
  int entry_slot [MAX_ENTRIES];
  int entry_update [MAX_ENTRIES];
  longint entry_edge [MAX_ENTRIES];
  bit entry_free [MAX_ENTRIES];
  bit entry_flood [MAX_ENTRIES];
  bit entry_aborted [MAX_ENTRIES];
  bit entry_started [MAX_ENTRIES];
  int entry_number [MAX_ENTRIES];
  int entry_epoch [MAX_ENTRIES];
  int entry_streams [MAX_ENTRIES];
  bit entry_done [MAX_ENTRIES];
  longint entry_done_edge [MAX_ENTRIES];
  longint entry_coef_edge [MAX_ENTRIES];
  longint entry_cycles [MAX_ENTRIES];
  bit entry_check_status [MAX_ENTRIES];
  bit entry_status_done [MAX_ENTRIES];
  bit entry_clear_after [MAX_ENTRIES];
  bit entry_expect_clear [MAX_ENTRIES];
  bit entry_expect_commit [MAX_ENTRIES];
  bit entry_expect_active [MAX_ENTRIES];
  config_t entry_active [MAX_ENTRIES];

  int epoch = 0;
  int starts_since_reset = 0;
  int drive_entry = 0;
  int noise_entry = -1;
  int flood_entry = -1;
  bit flood_inputs = 1'b0;
  bit capture_hold = 1'b0;
  bit ref0_noise_forced = 1'b0;
  int status_queue [$];

  function automatic int add_entry(int slot, int update, longint start_edge, bit free);
    int index;
    index = entry_count;
    if (index >= MAX_ENTRIES) begin
      mismatch("too many updates scheduled for the bench's tables");
      finish_bench();
    end
    entry_slot[index] = slot;
    entry_update[index] = update;
    entry_edge[index] = start_edge;
    entry_free[index] = free;
    entry_flood[index] = 1'b0;
    entry_aborted[index] = 1'b0;
    entry_started[index] = 1'b0;
    entry_number[index] = 0;
    entry_epoch[index] = epoch;
    entry_streams[index] = 0;
    entry_done[index] = 1'b0;
    entry_done_edge[index] = -1;
    entry_coef_edge[index] = -1;
    entry_cycles[index] = -1;
    entry_check_status[index] = 1'b1;
    entry_status_done[index] = 1'b0;
    entry_clear_after[index] = 1'b0;
    entry_expect_clear[index] = 1'b0;
    entry_expect_commit[index] = 1'b0;
    entry_expect_active[index] = 1'b0;
    entry_active[index] = CONFIG_RESET;
    entry_count = index + 1;
    return index;
  endfunction

  function automatic string entry_text(int entry);
    return $sformatf("update %0d (%s %0d)", entry, case_names[entry_slot[entry]],
                     entry_update[entry]);
  endfunction

  function automatic int case_base(int entry);
    return entry_slot[entry] * MAX_UPDATES + entry_update[entry];
  endfunction

  function automatic bit expected_pivot(int entry, int band);
    logic [31:0] flags;
    logic [31:0] checked;
    flags = status_words[case_base(entry) * 4 + 1];
    checked = case_params[entry_slot[entry]][9];
    return flags[2 + band] && checked[2 + band];
  endfunction

  function automatic int next_live(int entry);
    int index;
    index = entry;
    while (index < entry_count && entry_aborted[index])
      index++;
    return index;
  endfunction

  // Stream state
  int coef_entry = 0;
  int coef_beat = 0;
  int err_entry [2] = '{0, 0};
  int err_beat [2] = '{0, 0};
  bit coef_hold = 1'b0;
  bit err_hold = 1'b0;
  bit ready_random = 1'b0;
  int ready_left [3] = '{0, 0, 0};
  bit ready_level [3] = '{1'b1, 1'b1, 1'b1};
  bit coef_stalled = 1'b0;
  logic [64:0] coef_stalled_word = '0;
  bit err_stalled [2] = '{1'b0, 1'b0};
  logic [128:0] err_stalled_word [2];

  function automatic void abort_updates();
    for (int index = 0; index < entry_count; index++)
      if (!entry_done[index] && !entry_aborted[index]) begin
        entry_aborted[index] = 1'b1;
        entry_status_done[index] = 1'b1;
        note($sformatf("%s abandoned by the core reset", entry_text(index)));
      end
    coef_entry = entry_count;
    err_entry[0] = entry_count;
    err_entry[1] = entry_count;
    drive_entry = entry_count;
    coef_beat = 0;
    err_beat[0] = 0;
    err_beat[1] = 0;
    coef_stalled = 1'b0;
    err_stalled[0] = 1'b0;
    err_stalled[1] = 1'b0;
    noise_entry = -1;
    flood_entry = -1;
    epoch++;
    starts_since_reset = 0;
  endfunction

  function automatic void stream_done(int entry, longint now_edge);
    entry_streams[entry]++;
    if (entry_streams[entry] == 3) begin
      entry_done[entry] = 1'b1;
      entry_done_edge[entry] = now_edge;
      note($sformatf("%s complete at edge %0d", entry_text(entry), now_edge));
    end
  endfunction

  function automatic bit next_ready(int stream, bit hold);
    int draw;
    if (hold)
      return 1'b0;
    if (!ready_random)
      return 1'b1;
    if (ready_left[stream] == 0) begin
      ready_level[stream] = ($urandom % 100) < 60;
      draw = $urandom % 100;
      if (draw < 50)
        ready_left[stream] = 1 + $urandom % 8;
      else if (draw < 90)
        ready_left[stream] = 9 + $urandom % 56;
      else
        ready_left[stream] = 65 + $urandom % 500;
    end
    ready_left[stream]--;
    return ready_level[stream];
  endfunction

  // Clock edge bookkeeping
  longint edge_now = -1;
  int core_low_edges = 0;
  int core_high_edges = 0;
  realtime clk_rise_time = 0;
  longint ring_edge = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  realtime ring_rise_time = 0;
  realtime core_reset_time = 0;
  realtime ring_reset_time = 0;
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    if (rst_n) begin
      edge_now = edge_now + 1;
      if (core_high_edges < 1000000)
        core_high_edges++;
      core_low_edges = 0;
    end else begin
      edge_now = -1;
      if (core_low_edges < 1000000)
        core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 3)
        core_reset_seen = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_rise_time = $realtime;
    ring_edge = ring_edge + 1;
    if (ring_rst_n) begin
      if (ring_high_edges < 1000000)
        ring_high_edges++;
      ring_low_edges = 0;
    end else begin
      if (ring_low_edges < 1000000)
        ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 3)
        ring_reset_seen = 1'b1;
    end
  end

  // The internal reset follows the pin by two edges, so the first two edges
  // after the pin falls may still act and the first two after it rises may not.
  // Nothing is judged before the first reset has acted, because gate-level
  // runs start from random flip-flops.
  function automatic int core_window_last();
    if (!core_reset_seen)
      return WINDOW_UNSURE;
    if (core_low_edges > 0)
      return (core_low_edges >= 3) ? WINDOW_RESET : WINDOW_UNSURE;
    if (core_high_edges <= 2)
      return WINDOW_RESET;
    return WINDOW_NORMAL;
  endfunction

  function automatic int core_window_next();
    if (!core_reset_seen)
      return WINDOW_UNSURE;
    if (!rst_n)
      return (core_low_edges + 1 >= 3) ? WINDOW_RESET : WINDOW_UNSURE;
    if (core_high_edges + 1 <= 2)
      return WINDOW_RESET;
    return WINDOW_NORMAL;
  endfunction

  function automatic int ring_window_last();
    if (!ring_reset_seen)
      return WINDOW_UNSURE;
    if (ring_low_edges > 0)
      return (ring_low_edges >= 3) ? WINDOW_RESET : WINDOW_UNSURE;
    if (ring_high_edges <= 2)
      return WINDOW_RESET;
    return WINDOW_NORMAL;
  endfunction

  // Beat acceptance
  function automatic void accept_coef(longint now_edge);
    int entry;
    logic [63:0] expected;
    entry = coef_entry;
    expected = coef_words[case_base(entry) * BEATS + coef_beat];
    if (coef_data !== expected || coef_last !== (coef_beat == BEATS - 1))
      mismatch($sformatf("%s coefficient beat %0d: got %016h last %b, expected %016h last %b",
                         entry_text(entry), coef_beat, coef_data, coef_last, expected,
                         coef_beat == BEATS - 1));
    if (expected_pivot(entry, coef_beat / 12) && coef_data != 0)
      mismatch($sformatf("%s coefficient beat %0d is not zero after a pivot failure",
                         entry_text(entry), coef_beat));
    coef_beat++;
    last_progress = $realtime;
    if (coef_beat == BEATS) begin
      entry_coef_edge[entry] = now_edge;
      entry_cycles[entry] = now_edge - entry_edge[entry];
      note($sformatf("%s coefficients accepted, %0d cycles from the capture start",
                     entry_text(entry), entry_cycles[entry]));
      coef_beat = 0;
      coef_entry = next_live(entry + 1);
      if (entry_check_status[entry])
        status_queue.push_back(entry);
      stream_done(entry, now_edge);
    end
  endfunction

  function automatic void accept_error(int band, longint now_edge, logic [127:0] word);
    int entry;
    logic [127:0] expected;
    entry = err_entry[band];
    expected = (band == 0) ? err0_words[case_base(entry) * SLOTS + err_beat[band]]
                           : err1_words[case_base(entry) * SLOTS + err_beat[band]];
    if (word !== expected)
      mismatch($sformatf("%s band %0d error sample %0d: got lin %08h %08h imd %08h %08h, expected lin %08h %08h imd %08h %08h",
                         entry_text(entry), band, err_beat[band], word[127:96], word[95:64],
                         word[63:32], word[31:0], expected[127:96], expected[95:64],
                         expected[63:32], expected[31:0]));
    if (expected_pivot(entry, band) && word[63:0] != 0)
      mismatch($sformatf("%s band %0d intermodulation sample %0d is not zero after a pivot failure",
                         entry_text(entry), band, err_beat[band]));
    err_beat[band]++;
    last_progress = $realtime;
    if (err_beat[band] == SLOTS) begin
      err_beat[band] = 0;
      err_entry[band] = next_live(entry + 1);
      stream_done(entry, now_edge);
    end
  endfunction

  function automatic bit stream_expected(int entry, longint now_edge);
    if (entry >= entry_count)
      return 1'b0;
    if (!entry_started[entry] || entry_edge[entry] < 0)
      return 1'b0;
    return now_edge > entry_edge[entry];
  endfunction

  function automatic void check_holds();
    if (coef_stalled && (!coef_valid || {coef_last, coef_data} !== coef_stalled_word))
      mismatch("coefficient output changed while coef_ready was low");
    if (err_stalled[0] && (!err0_valid ||
        {1'b1, err0_lin_i, err0_lin_q, err0_imd_i, err0_imd_q} !== err_stalled_word[0]))
      mismatch("band 0 error output changed while err0_ready was low");
    if (err_stalled[1] && (!err1_valid ||
        {1'b1, err1_lin_i, err1_lin_q, err1_imd_i, err1_imd_q} !== err_stalled_word[1]))
      mismatch("band 1 error output changed while err1_ready was low");
  endfunction

  function automatic void take_beats(longint now_edge);
    logic [127:0] word0;
    logic [127:0] word1;
    word0 = {err0_lin_i, err0_lin_q, err0_imd_i, err0_imd_q};
    word1 = {err1_lin_i, err1_lin_q, err1_imd_i, err1_imd_q};

    // Coefficient stream
    if (coef_valid) begin
      if (!stream_expected(coef_entry, now_edge)) begin
        mismatch($sformatf("coef_valid at edge %0d with no update expecting coefficients",
                           now_edge));
      end else if (coef_ready) begin
        accept_coef(now_edge);
      end else begin
        coef_stalled = 1'b1;
        coef_stalled_word = {coef_last, coef_data};
      end
    end

    // Error streams
    if (err0_valid) begin
      if (!stream_expected(err_entry[0], now_edge) || entry_coef_edge[err_entry[0]] < 0) begin
        mismatch($sformatf("err0_valid at edge %0d with no update in separation", now_edge));
      end else if (err0_ready) begin
        accept_error(0, now_edge, word0);
      end else begin
        err_stalled[0] = 1'b1;
        err_stalled_word[0] = {1'b1, word0};
      end
    end
    if (err1_valid) begin
      if (!stream_expected(err_entry[1], now_edge) || entry_coef_edge[err_entry[1]] < 0) begin
        mismatch($sformatf("err1_valid at edge %0d with no update in separation", now_edge));
      end else if (err1_ready) begin
        accept_error(1, now_edge, word1);
      end else begin
        err_stalled[1] = 1'b1;
        err_stalled_word[1] = {1'b1, word1};
      end
    end
  endfunction

  // Input drive
  function automatic void advance_drive(longint now_edge);
    while (drive_entry < entry_count &&
           (entry_aborted[drive_entry] ||
            (entry_edge[drive_entry] >= 0 && now_edge >= entry_edge[drive_entry] + CAPTURE)))
      drive_entry++;
  endfunction

  function automatic void schedule_free(longint now_edge);
    int entry;
    int previous;
    longint start;
    entry = drive_entry;
    if (entry >= entry_count || capture_hold)
      return;
    if (entry_edge[entry] >= 0 || !entry_free[entry] || entry_flood[entry])
      return;
    previous = entry - 1;
    if (previous < 0 || entry_aborted[previous] || entry_epoch[previous] != entry_epoch[entry])
      return;
    if (!entry_done[previous])
      return;
    if (entry_check_status[previous] && !entry_status_done[previous])
      return;
    start = entry_done_edge[previous] + 16;
    if (start < now_edge)
      start = now_edge;
    start = start + (6 - start % 4) % 4;
    entry_edge[entry] = start;
  endfunction

  function automatic void start_entry(int entry, longint now_edge);
    int previous;
    starts_since_reset++;
    entry_started[entry] = 1'b1;
    entry_number[entry] = starts_since_reset;
    noise_entry = entry;
    previous = entry - 1;
    if (previous >= 0 && !entry_aborted[previous] && entry_epoch[previous] == entry_epoch[entry]) begin
      if (!entry_done[previous])
        mismatch($sformatf("%s is due at edge %0d while update %0d is still running",
                           entry_text(entry), now_edge, previous));
      else if (entry_done_edge[previous] + 9 > now_edge)
        mismatch($sformatf("%s is due at edge %0d, too close to the end of update %0d",
                           entry_text(entry), now_edge, previous));
    end
    note($sformatf("%s capture starts at edge %0d", entry_text(entry), now_edge));
  endfunction

  function automatic void drive_sample(int entry, int sample);
    int base;
    int band1;
    logic [24:0] obs_word;
    logic [32:0] ref_word;
    base = case_base(entry);

    obs_word = obs_words[base * CAPTURE + sample];
    {obs_valid, obs_i, obs_q} = obs_word;

    if (sample % 4 == 0) begin
      ref_word = ref0_words[base * SLOTS + sample / 4];
      {ref0_valid, ref0_i, ref0_q} = ref_word;
    end else begin
      ref0_valid = 1'b0;
      {ref0_i, ref0_q} = $urandom;
    end

    band1 = sample - int'(case_params[entry_slot[entry]][7]);
    if (band1 >= 0 && band1 % 4 == 0 && band1 / 4 < SLOTS) begin
      ref_word = ref1_words[base * SLOTS + band1 / 4];
      {ref1_valid, ref1_i, ref1_q} = ref_word;
    end else begin
      ref1_valid = 1'b0;
      {ref1_i, ref1_q} = $urandom;
    end
  endfunction

  // Inputs outside a capture carry noise, which the block must ignore, and
  // ref0_valid pulses only while an update is past its capture and unfinished
  function automatic void drive_idle(longint now_edge);
    bit busy;
    busy = 1'b0;
    if (noise_entry >= 0 && !entry_done[noise_entry] && !entry_aborted[noise_entry] &&
        entry_edge[noise_entry] >= 0 && now_edge >= entry_edge[noise_entry] + CAPTURE)
      busy = 1'b1;
    obs_valid = 1'($urandom);
    {obs_i, obs_q} = 24'($urandom);
    ref0_valid = (busy || ref0_noise_forced) ? 1'($urandom) : 1'b0;
    {ref0_i, ref0_q} = $urandom;
    ref1_valid = 1'($urandom);
    {ref1_i, ref1_q} = $urandom;
  endfunction

  function automatic void drive_flood();
    obs_valid = 1'b1;
    obs_i = '0;
    obs_q = '0;
    ref0_valid = 1'b1;
    ref0_i = '0;
    ref0_q = '0;
    ref1_valid = 1'b1;
    ref1_i = '0;
    ref1_q = '0;
  endfunction

  function automatic void drive_inputs(longint now_edge);
    int entry;
    advance_drive(now_edge);
    if (flood_inputs) begin
      if (flood_entry >= 0 && entry_edge[flood_entry] >= 0 &&
          now_edge >= entry_edge[flood_entry] + CAPTURE) begin
        flood_inputs = 1'b0;
      end else begin
        drive_flood();
        return;
      end
    end
    entry = drive_entry;
    if (rst_n && entry < entry_count && !entry_flood[entry] && entry_edge[entry] >= 0 &&
        now_edge >= entry_edge[entry]) begin
      if (now_edge == entry_edge[entry])
        start_entry(entry, now_edge);
      drive_sample(entry, int'(now_edge - entry_edge[entry]));
    end else begin
      drive_idle(now_edge);
    end
  endfunction

  // Check the last clk edge and prepare the next one
  always @(negedge clk) begin : core_engine
    longint next_edge;
    int window_next;
    next_edge = edge_now + 1;
    window_next = core_window_next();

    if (core_window_last() == WINDOW_RESET && (coef_valid || err0_valid || err1_valid))
      mismatch("stream output valid while the core is in reset");
    if (core_window_last() == WINDOW_NORMAL && rst_n)
      check_holds();
    coef_stalled = 1'b0;
    err_stalled[0] = 1'b0;
    err_stalled[1] = 1'b0;

    coef_ready = next_ready(0, coef_hold);
    err0_ready = next_ready(1, err_hold);
    err1_ready = next_ready(2, err_hold);
    if (window_next == WINDOW_NORMAL) begin
      take_beats(next_edge);
      advance_drive(next_edge);
      schedule_free(next_edge);
    end
    drive_inputs(next_edge);

    if (mismatches >= stop_mismatches)
      finish_bench();
  end

  // Register ring
  longint ring_sent_mark [16];
  bit ring_busy = 1'b0;
  bit ring_loss_allowed = 1'b0;
  bit ring_last_ok = 1'b0;

  initial
    for (int index = 0; index < 16; index++)
      ring_sent_mark[index] = -1;

  always @(negedge ring_clk) begin : ring_monitor
    if (!ring_reset_seen)
      ;
    else if (ring_window_last() == WINDOW_RESET && ring_out_valid)
      mismatch("ring_out_valid while the ring is in reset");
    else if (ring_out_valid && ring_sent_mark[ring_edge % 16] != ring_edge)
      mismatch($sformatf("ring frame %012h out with no frame in", ring_out_frame));
  end

  function automatic logic [47:0] make_frame(bit write, bit ack, int hop, logic [9:0] address,
                                             logic [31:0] data);
    return {write, ack, 4'(hop), address, data};
  endfunction

  function automatic logic [47:0] forwarded(logic [47:0] frame);
    logic [47:0] result;
    result = frame;
    if (frame[45:42] != 0)
      result[45:42] = frame[45:42] - 1;
    return result;
  endfunction

  function automatic void ring_drive(logic [47:0] frame);
    ring_in_frame = frame;
    ring_in_valid = 1'b1;
    ring_sent_mark[(ring_edge + 1) % 16] = ring_edge + 1;
  endfunction

  function automatic void ring_idle();
    ring_in_valid = 1'b0;
    ring_in_frame = 48'({$urandom, $urandom});
  endfunction

  task automatic ring_lock();
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_transfer(input logic [47:0] frame, output bit returned,
                               output logic [47:0] result, output int window);
    ring_lock();
    @(negedge ring_clk);
    ring_drive(frame);
    @(negedge ring_clk);
    window = ring_window_last();
    returned = ring_out_valid;
    result = ring_out_frame;
    ring_idle();
    ring_busy = 1'b0;
    last_progress = $realtime;
  endtask

  task automatic wait_ring_ready();
    while (!ring_rst_n || ring_high_edges < 2)
      @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] data);
    bit returned;
    logic [47:0] result;
    logic [47:0] frame;
    int window;
    wait_ring_ready();
    frame = make_frame(1, 0, 0, address, data);
    ring_transfer(frame, returned, result, window);
    ring_last_ok = window == WINDOW_NORMAL && returned;
    if (window != WINDOW_NORMAL) begin
      if (!ring_loss_allowed)
        mismatch($sformatf("ring write to %03h met a ring reset", address));
    end else if (!returned || result !== make_frame(1, 1, 0, address, data)) begin
      mismatch($sformatf("ring write to %03h returned %b %012h, expected %012h", address,
                         returned, result, make_frame(1, 1, 0, address, data)));
    end
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [31:0] data);
    bit returned;
    logic [47:0] result;
    logic [47:0] frame;
    int window;
    wait_ring_ready();
    frame = make_frame(0, 0, 0, address, $urandom);
    ring_transfer(frame, returned, result, window);
    data = result[31:0];
    ring_last_ok = window == WINDOW_NORMAL && returned;
    if (window != WINDOW_NORMAL) begin
      data = '0;
      if (!ring_loss_allowed)
        mismatch($sformatf("ring read of %03h met a ring reset", address));
    end else if (!returned || result[47:32] !== {1'b0, 1'b1, 4'd0, address}) begin
      mismatch($sformatf("ring read of %03h returned %b %012h", address, returned, result));
      ring_last_ok = 1'b0;
    end
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    logic [31:0] mask;
    ring_read(address, value);
    mask = field_mask(address);
    if (ring_last_ok && (value & mask) !== (expected & mask))
      mismatch($sformatf("%s: register %03h reads %08h, expected %08h", what, address,
                         value & mask, expected & mask));
  endtask

  task automatic expect_bits(input logic [9:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (ring_last_ok && (value & mask) !== (expected & mask))
      mismatch($sformatf("%s: register %03h reads %08h, expected %08h in bits %08h", what,
                         address, value, expected & mask, mask));
  endtask

  task automatic write_config(input config_t value);
    ring_write(ADDR_CTRL, value.ctrl);
    ring_write(ADDR_FREQ0, value.freq0);
    ring_write(ADDR_FREQ1, value.freq1);
    ring_write(ADDR_LOAD, value.load);
  endtask

  task automatic read_config(output config_t value);
    ring_read(ADDR_CTRL, value.ctrl);
    ring_read(ADDR_FREQ0, value.freq0);
    ring_read(ADDR_FREQ1, value.freq1);
    ring_read(ADDR_LOAD, value.load);
  endtask

  task automatic read_active(output config_t value);
    ring_read(ADDR_ACTIVE_CTRL, value.ctrl);
    ring_read(ADDR_ACTIVE_FREQ0, value.freq0);
    ring_read(ADDR_ACTIVE_FREQ1, value.freq1);
    ring_read(ADDR_ACTIVE_LOAD, value.load);
  endtask

  task automatic commit(input logic [31:0] bits);
    ring_write(ADDR_COMMIT, bits);
  endtask

  task automatic wait_ring_idle(input string what);
    logic [31:0] value;
    for (int poll = 0; poll < 200; poll++) begin
      ring_read(ADDR_RING_STATUS, value);
      if (ring_last_ok && value[1:0] == 2'b00)
        return;
    end
    mismatch($sformatf("RING_STATUS stays %0h after %s", value[1:0], what));
  endtask

  task automatic wait_active(input config_t expected, input string what);
    config_t value;
    for (int poll = 0; poll < 60; poll++) begin
      read_active(value);
      if (config_same(value, expected))
        return;
    end
    mismatch($sformatf("%s: active set is %s, expected %s", what, config_text(value),
                       config_text(expected)));
  endtask

  task automatic expect_config(input config_t expected, input string what);
    config_t value;
    read_config(value);
    if (!config_same(value, expected))
      mismatch($sformatf("%s: ring registers hold %s, expected %s", what, config_text(value),
                         config_text(expected)));
  endtask

  // Wait out the status delay first, so that a phase of the previous update is not taken
  task automatic wait_phase(input int phase, input string what);
    logic [31:0] value;
    ring_wait(STATUS_SETTLE);
    for (int poll = 0; poll < 4000; poll++) begin
      ring_read(ADDR_STATE, value);
      if (ring_last_ok && value[2:0] == phase)
        return;
    end
    mismatch($sformatf("%s: STATE never showed phase %0d", what, phase));
  endtask

  // Resets
  function automatic bit near_edge(realtime last_rise, real period);
    real since;
    since = $realtime - last_rise;
    return since < 0.02 || since > period - 0.02;
  endfunction

  // Move a release off the clock edges so that edge 0 is well defined
  task automatic settle_off_edges(input bit core, input bit ring);
    for (int tries = 0; tries < 20; tries++) begin
      if ((core && near_edge(clk_rise_time, clk_period_ns)) ||
          (ring && near_edge(ring_rise_time, ring_period_ns)))
        #0.037;
      else
        return;
    end
  endtask

  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_reset_time = $realtime;
    abort_updates();
    note("core reset asserted");
  endtask

  task automatic core_reset_end();
    while ($realtime - core_reset_time < reset_min_ns)
      #0.1;
    settle_off_edges(1, 0);
    rst_n = 1'b1;
    note($sformatf("core reset released after %0.3f ns", $realtime - core_reset_time));
  endtask

  task automatic ring_reset_begin();
    ring_rst_n = 1'b0;
    ring_reset_time = $realtime;
    note("ring reset asserted");
  endtask

  task automatic ring_reset_end();
    while ($realtime - ring_reset_time < reset_min_ns)
      #0.1;
    settle_off_edges(0, 1);
    ring_rst_n = 1'b1;
    note($sformatf("ring reset released after %0.3f ns", $realtime - ring_reset_time));
  endtask

  task automatic both_resets(input real length_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_time = $realtime;
    ring_reset_time = $realtime;
    abort_updates();
    note($sformatf("both resets asserted for %0.3f ns", length_ns));
    #(length_ns);
    settle_off_edges(1, 1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    note($sformatf("both resets released after %0.3f ns", $realtime - core_reset_time));
  endtask

  task automatic wait_core_edges(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Status checks, run as each update's coefficients complete
  task automatic check_status(input int entry);
    logic [31:0] lags;
    logic [31:0] flags;
    logic [31:0] phase0;
    logic [31:0] count;
    logic [31:0] cycles;
    logic [31:0] value;
    logic [31:0] checked;
    config_t active;
    int base;
    bit lost;

    ring_wait(STATUS_SETTLE);
    lost = 1'b0;
    ring_read(ADDR_LAGS, lags);
    lost |= !ring_last_ok;
    ring_read(ADDR_FLAGS, flags);
    lost |= !ring_last_ok;
    ring_read(ADDR_PHASE0, phase0);
    lost |= !ring_last_ok;
    ring_read(ADDR_UPDATE_COUNT, count);
    lost |= !ring_last_ok;
    ring_read(ADDR_UPDATE_CYCLES, cycles);
    lost |= !ring_last_ok;
    if (entry_aborted[entry] || lost) begin
      entry_status_done[entry] = 1'b1;
      return;
    end

    // Compare with the case
    base = case_base(entry) * 4;
    checked = case_params[entry_slot[entry]][9] & 32'h1FF;
    if (lags[15:0] !== status_words[base][15:0])
      mismatch($sformatf("%s LAGS %04h, expected %04h", entry_text(entry), lags[15:0],
                         status_words[base][15:0]));
    if ((flags & checked) !== (status_words[base + 1] & checked))
      mismatch($sformatf("%s FLAGS %03h, expected %03h (bits %03h compared)", entry_text(entry),
                         flags & 32'h1FF, status_words[base + 1] & 32'h1FF, checked));
    if (phase0 !== status_words[base + 2])
      mismatch($sformatf("%s PHASE0 %08h, expected %08h", entry_text(entry), phase0,
                         status_words[base + 2]));
    if (count !== entry_number[entry])
      mismatch($sformatf("%s UPDATE_COUNT %0d, expected %0d", entry_text(entry), count,
                         entry_number[entry]));
    if (longint'(cycles) > entry_cycles[entry] + CYCLES_TOLERANCE ||
        longint'(cycles) + CYCLES_TOLERANCE < entry_cycles[entry])
      mismatch($sformatf("%s UPDATE_CYCLES %0d, measured %0d at the ports", entry_text(entry),
                         cycles, entry_cycles[entry]));

    // Commit and clear bookkeeping
    if (entry_expect_clear[entry]) begin
      ring_read(ADDR_CLEAR_AT, value);
      if (ring_last_ok && value !== entry_number[entry])
        mismatch($sformatf("%s CLEAR_AT %0d, expected %0d", entry_text(entry), value,
                           entry_number[entry]));
    end
    if (entry_expect_commit[entry]) begin
      ring_read(ADDR_COMMIT_AT, value);
      if (ring_last_ok && value !== entry_number[entry])
        mismatch($sformatf("%s COMMIT_AT %0d, expected %0d", entry_text(entry), value,
                           entry_number[entry]));
    end
    if (entry_expect_active[entry]) begin
      read_active(active);
      if (!config_same(active, entry_active[entry]))
        mismatch($sformatf("%s active set %s, expected %s", entry_text(entry),
                           config_text(active), config_text(entry_active[entry])));
    end
    if (entry_expect_clear[entry] || entry_expect_commit[entry]) begin
      ring_read(ADDR_STATE, value);
      if (ring_last_ok && value[4:3] != 2'b00)
        mismatch($sformatf("%s STATE %02h still shows a held request", entry_text(entry),
                           value[5:0]));
    end
    note($sformatf("%s status LAGS %04h FLAGS %03h PHASE0 %08h count %0d cycles %0d",
                   entry_text(entry), lags[15:0], flags & 32'h1FF, phase0, count, cycles));

    // Clear requested by the case before its next update
    if (entry_clear_after[entry]) begin
      commit(CLEAR_BIT);
      wait_ring_idle("a clear between updates");
      note($sformatf("clear held for the update after %s", entry_text(entry)));
      check_unlocked(entry);
    end
    entry_status_done[entry] = 1'b1;
  endtask

  // Read LAGS from a clear until the next accumulation
  // The engine clock runs again in the alignment, so the locked fields are
  // read there as well as between the updates.
  task automatic check_unlocked(input int entry);
    logic [31:0] value;
    logic [31:0] lags;
    logic [15:0] expected;
    int judged;
    bit applied;

    // Wait for CLEAR_AT to name the next update
    applied = 1'b0;
    for (int poll = 0; poll < 2000 && !applied; poll++) begin
      ring_read(ADDR_CLEAR_AT, value);
      applied = ring_last_ok && value == entry_number[entry] + 1;
    end
    if (!applied) begin
      mismatch($sformatf("clear after %s: CLEAR_AT never read %0d", entry_text(entry),
                         entry_number[entry] + 1));
      return;
    end

    // Between the updates, measured fields keep the last alignment's values
    ring_wait(STATUS_SETTLE);
    ring_read(ADDR_LAGS, lags);
    ring_read(ADDR_STATE, value);
    expected = {8'h00, status_words[case_base(entry) * 4][7:0]};
    if (value[2:0] >= 3)
      note($sformatf("clear after %s: LAGS not judged, the next update reached phase %0d",
                     entry_text(entry), value[2:0]));
    else if (lags[15:0] !== expected)
      mismatch($sformatf("clear after %s: LAGS %04h, expected %04h with both bands unlocked",
                         entry_text(entry), lags[15:0], expected));
    else
      note($sformatf("clear after %s: LAGS %04h with both bands unlocked", entry_text(entry),
                     lags[15:0]));
    entry_status_done[entry] = 1'b1;

    // Follow the next alignment, each LAGS read judged by the STATE read after it
    wait_phase(3, $sformatf("alignment after the clear after %s", entry_text(entry)));
    judged = 0;
    for (int poll = 0; poll < 1000; poll++) begin
      ring_read(ADDR_LAGS, lags);
      ring_read(ADDR_STATE, value);
      if (!ring_last_ok || value[2:0] != 3)
        break;
      judged++;
      if (lags[15:8] != 0) begin
        mismatch($sformatf("clear after %s: LAGS %04h in the alignment, locked fields not 0",
                           entry_text(entry), lags[15:0]));
        break;
      end
    end
    if (judged == 0)
      mismatch($sformatf("clear after %s: no LAGS read fell in the alignment", entry_text(entry)));
    else
      note($sformatf("clear after %s: %0d LAGS reads in the alignment, last %04h",
                     entry_text(entry), judged, lags[15:0]));
  endtask

  task automatic status_worker();
    int entry;
    forever begin
      while (status_queue.size() == 0)
        @(negedge clk);
      entry = status_queue.pop_front();
      check_status(entry);
    end
  endtask

  // Waiting for updates
  task automatic wait_entry_done(input int entry);
    while (!entry_done[entry] && !entry_aborted[entry])
      @(negedge clk);
  endtask

  task automatic wait_entry_started(input int entry);
    while (!entry_started[entry] && !entry_aborted[entry])
      @(negedge clk);
  endtask

  task automatic wait_entries_done();
    bit busy;
    do begin
      @(negedge clk);
      busy = status_queue.size() != 0;
      for (int index = 0; index < entry_count; index++)
        if (!entry_aborted[index] && (!entry_done[index] || !entry_status_done[index]))
          busy = 1'b1;
    end while (busy);
  endtask

  function automatic longint free_edge(longint earliest);
    longint start;
    start = earliest;
    if (start < edge_now + 40)
      start = edge_now + 40;
    return start + (6 - start % 4) % 4;
  endfunction

  // Sessions start with a core reset and commit the case's set during it
  task automatic schedule_case(input int slot);
    int updates;
    int entry;
    int first;
    longint start;
    logic [31:0] clears;
    updates = case_params[slot][0];
    clears = case_params[slot][8];
    first = entry_count;
    if (case_params[slot][4][0]) begin
      start = case_params[slot][5];
      if (edge_now + 40 > start)
        mismatch($sformatf("case %s starts at edge %0d, which passed before the set arrived",
                           case_names[slot], start));
      for (int update = 0; update < updates; update++)
        entry = add_entry(slot, update, start + longint'(update) * case_params[slot][6], 1'b0);
    end else begin
      entry = add_entry(slot, 0, free_edge(case_params[slot][5]), 1'b0);
      for (int update = 1; update < updates; update++)
        entry = add_entry(slot, update, -1, 1'b1);
    end
    for (int update = 1; update < updates; update++)
      if (clears[update]) begin
        entry_clear_after[first + update - 1] = 1'b1;
        entry_expect_clear[first + update] = 1'b1;
      end
    if (clears[0])
      entry_expect_clear[first] = 1'b1;
  endtask

  task automatic start_session(input int slot, input bit schedule);
    config_t value;
    value = case_config(slot);
    note($sformatf("session for case %s", case_names[slot]));
    if (rst_n)
      core_reset_begin();
    write_config(value);
    commit(COMMIT_BIT);
    #($urandom % 30);
    core_reset_end();
    wait_active(value, "set committed during the core reset");
    if (case_params[slot][8][0]) begin
      commit(CLEAR_BIT);
      wait_ring_idle("the clear before the first update");
    end
    if (schedule)
      schedule_case(slot);
  endtask

  task automatic run_cases(input string names [$]);
    foreach (names[index]) begin
      load_case(index, names[index]);
      start_session(index, 1'b1);
      wait_entries_done();
    end
  endtask

  // Ring traffic through resets, with reads of ID, writes and reads of FREQ1,
  // and frames for other nodes
  bit traffic_known = 1'b0;
  logic [31:0] traffic_freq1 = '0;
  int traffic_first_cycle = 0;

  task automatic ring_traffic(input int cycles);
    logic [47:0] frame;
    logic [47:0] expected;
    logic [31:0] data;
    bit sent;
    bit freq1_write;
    int kind;
    int window;
    sent = 1'b0;
    freq1_write = 1'b0;
    traffic_known = 1'b0;
    ring_lock();
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge ring_clk);

      // Check the frame of the previous cycle
      if (ring_low_edges > 0)
        traffic_known = 1'b0;
      if (sent) begin
        window = ring_window_last();
        if (window == WINDOW_NORMAL) begin
          if (!ring_out_valid || ring_out_frame !== expected)
            mismatch($sformatf("ring traffic: sent %012h, got %b %012h, expected %012h", frame,
                               ring_out_valid, ring_out_frame, expected));
          else if (freq1_write) begin
            traffic_known = 1'b1;
            traffic_freq1 = frame[31:0];
          end
          if (ring_high_edges == 3) begin
            traffic_first_cycle++;
            note($sformatf("frame %012h in the first ring cycle after the reset performed",
                           frame));
          end
        end else if (window == WINDOW_UNSURE) begin
          if (ring_out_valid && ring_out_frame !== expected)
            mismatch($sformatf("ring traffic: sent %012h as the reset fell, got %012h", frame,
                               ring_out_frame));
          traffic_known = 1'b0;
        end else begin
          traffic_known = 1'b0;
        end
      end

      // Next frame
      sent = 1'b0;
      freq1_write = 1'b0;
      if (cycle == cycles) begin
        ring_idle();
      end else begin
        kind = $urandom % 6;
        if (kind == 2 && !traffic_known)
          kind = 0;

        // Keep the first ring cycle after a reset busy, which the callers require
        if (kind == 5 && ring_high_edges == 2)
          kind = 0;
        data = $urandom;
        case (kind)
          0: begin
            frame = make_frame(0, 0, 0, ADDR_ID, data);
            expected = make_frame(0, 1, 0, ADDR_ID, ID_VALUE);
          end
          1: begin
            frame = make_frame(1, 0, 0, ADDR_FREQ1, data & 32'hFFFF);
            expected = make_frame(1, 1, 0, ADDR_FREQ1, data & 32'hFFFF);
            freq1_write = 1'b1;
          end
          2: begin
            frame = make_frame(0, 0, 0, ADDR_FREQ1, data);
            expected = make_frame(0, 1, 0, ADDR_FREQ1, traffic_freq1);
          end
          3: begin
            frame = make_frame(1'($urandom), 0, 1 + $urandom % 15, 10'($urandom), data);
            expected = forwarded(frame);
          end
          4: begin
            frame = make_frame(1'($urandom), 1, $urandom % 16, 10'($urandom), data);
            expected = forwarded(frame);
          end
          default: frame = '0;
        endcase
        if (kind <= 4) begin
          ring_drive(frame);
          sent = 1'b1;
        end else begin
          ring_idle();
        end
      end
    end
    ring_busy = 1'b0;
    last_progress = $realtime;
  endtask

  // A frame taken at the first ring edge after the ring reset ends
  task automatic ring_first_cycle(input logic [47:0] frame, output bit returned,
                                  output logic [47:0] result);
    ring_lock();
    while (ring_high_edges < 2)
      @(negedge ring_clk);
    if (ring_high_edges != 2)
      mismatch("the bench missed the first ring cycle after the reset");
    ring_drive(frame);
    @(negedge ring_clk);
    returned = ring_out_valid;
    result = ring_out_frame;
    ring_idle();
    ring_busy = 1'b0;
    note($sformatf("frame %012h in the first ring cycle after the reset returned %b %012h", frame,
                   returned, result));
  endtask

  // Frames in consecutive ring cycles, each checked for its acknowledge
  task automatic ring_burst(input logic [47:0] frames [$], output logic [31:0] data [$]);
    logic [47:0] expected;
    data.delete();
    ring_lock();
    for (int index = 0; index <= frames.size(); index++) begin
      @(negedge ring_clk);

      // Check the frame of the previous cycle
      if (index > 0) begin
        expected = frames[index - 1];
        expected[46] = 1'b1;
        if (!ring_out_valid || ring_out_frame[47:32] !== expected[47:32] ||
            (expected[47] && ring_out_frame[31:0] !== expected[31:0]))
          mismatch($sformatf("burst frame %0d: sent %012h, got %b %012h", index - 1,
                             frames[index - 1], ring_out_valid, ring_out_frame));
        data.push_back(ring_out_frame[31:0]);
      end

      // Next frame
      if (index < frames.size())
        ring_drive(frames[index]);
      else
        ring_idle();
    end
    ring_busy = 1'b0;
    last_progress = $realtime;
  endtask

  // RING_STATUS bit 0 must stay high from the last request until it falls, and then stay low
  function automatic void check_status_fall(logic [31:0] data [$], int first, string what);
    int fall;
    fall = -1;
    if (!data[first][0])
      mismatch($sformatf("%s: RING_STATUS bit 0 is low in the frame after the request", what));
    for (int index = first; index < data.size(); index++) begin
      if (fall < 0 && !data[index][0])
        fall = index;
      else if (fall >= 0 && data[index][0])
        mismatch($sformatf("%s: RING_STATUS bit 0 fell in frame %0d and rose again in frame %0d",
                           what, fall, index));
    end
    if (fall < 0)
      mismatch($sformatf("%s: RING_STATUS bit 0 stayed high for %0d frames", what,
                         data.size() - first));
    else
      note($sformatf("%s: RING_STATUS bit 0 fell %0d frames after the last request", what,
                     fall - first + 1));
  endfunction

  // Sustained updates with every ready high
  task automatic test_workload();
    longint largest;
    string names [$];
    names.push_back("workload");
    run_cases(names);
    largest = 0;
    for (int entry = 0; entry < entry_count; entry++) begin
      if (entry_cycles[entry] > largest)
        largest = entry_cycles[entry];
      if (entry_cycles[entry] != WORKLOAD_CYCLES)
        mismatch($sformatf("%s took %0d cycles, the schedule gives %0d", entry_text(entry),
                           entry_cycles[entry], WORKLOAD_CYCLES));
    end
    $display("FIGURE update_cycles %0d", largest);
    $display("FIGURE mac_lanes %0d", MAC_LANES_EXPECTED);
  endtask

  // Random backpressure on all three output streams
  task automatic test_backpressure();
    string names [$];
    names.push_back("backpressure");
    ready_random = 1'b1;
    run_cases(names);
  endtask

  // Commit and clear landing in every phase of an update
  task automatic test_commits();
    config_t configs [2];
    config_t spare;
    config_t value;
    logic [31:0] state;
    int first;
    int second;
    int slot;
    int other;
    string what;

    load_case(0, "workload");
    load_case(1, "commit_alt");
    configs[0] = case_config(0);
    configs[1] = case_config(1);
    if (config_same(configs[0], configs[1]))
      mismatch("cases workload and commit_alt share one set, so a commit shows nothing");
    start_session(0, 1'b0);
    first = add_entry(0, 0, free_edge(case_params[0][5]), 1'b0);
    second = add_entry(0, 1, -1, 1'b1);

    for (int phase = 1; phase <= 7; phase++) begin
      slot = (phase % 2 == 1) ? 0 : 1;
      other = 1 - slot;
      what = $sformatf("commit and clear in phase %0d", phase);

      // Hold the stream of the landing phase once the first update is through
      while (entry_coef_edge[first] < 0)
        @(negedge clk);
      if (phase == 6)
        coef_hold = 1'b1;
      write_config(configs[other]);
      wait_entry_done(first);
      if (phase == 7)
        err_hold = 1'b1;

      // Land the requests in the second update of the pair
      wait_entry_started(second);
      wait_phase(phase, what);
      case (phase)
        2, 6: begin
          commit(COMMIT_BIT);
          commit(CLEAR_BIT);
        end
        4: begin
          spare = random_config(1'b1);
          write_config(spare);
          commit(COMMIT_BIT);
          write_config(configs[other]);
          commit(COMMIT_BIT);
          commit(CLEAR_BIT);
        end
        default: commit(COMMIT_BIT | CLEAR_BIT);
      endcase
      wait_ring_idle(what);
      ring_wait(STATUS_SETTLE);
      ring_read(ADDR_STATE, state);
      if (state[2:0] != phase || state[4:3] != 2'b11)
        mismatch($sformatf("%s: STATE reads %02h after the transfer", what, state[5:0]));
      else
        note($sformatf("%s held (STATE %02h)", what, state[5:0]));
      read_active(value);
      if (!config_same(value, configs[slot]))
        mismatch($sformatf("%s: active set changed to %s before the update ended", what,
                           config_text(value)));
      coef_hold = 1'b0;
      err_hold = 1'b0;

      // Next pair runs from empty sums on the new set
      first = add_entry(other, 0, -1, 1'b1);
      entry_expect_commit[first] = 1'b1;
      entry_expect_clear[first] = 1'b1;
      entry_expect_active[first] = 1'b1;
      entry_active[first] = configs[other];
      if (phase < 7)
        second = add_entry(other, 1, -1, 1'b1);
    end
    wait_entries_done();
  endtask

  // Resets alone, together, during a commit transfer and while idle
  task automatic test_resets();
    config_t zero_config;
    config_t idle_config;
    config_t work_config;
    config_t old_set;
    config_t new_set;
    config_t value;
    logic [47:0] result;
    logic [31:0] data;
    logic [31:0] state;
    longint start;
    int entry;
    int steps;
    bit returned;

    load_case(0, "workload");
    make_zero_case();
    zero_config = '{ctrl: 32'h1, freq0: 32'h1, freq1: 32'hFFFF, load: 32'h0};
    idle_config = zero_config;
    idle_config.ctrl = 32'h0;
    work_config = case_config(0);

    // Capture at the first possible edge after the core reset, with references
    // offered in every cycle (FREQ0 = 1 makes PHASE0 give the start edge)
    note("capture at the first possible edge after a core reset");
    flood_inputs = 1'b1;
    write_config(zero_config);
    commit(COMMIT_BIT);
    entry = add_entry(ZERO_SLOT, 0, -1, 1'b0);
    entry_flood[entry] = 1'b1;
    flood_entry = entry;
    core_reset_end();
    for (int poll = 0; poll < 100; poll++) begin
      ring_read(ADDR_UPDATE_COUNT, data);
      if (data != 0)
        break;
    end
    // Follow PHASE0 until it moves, which must happen during the demux
    // Zero is also the value for a start at edge 2, so polling stops before solve.
    wait_phase(2, "demux of the first update");
    data = 0;
    for (int poll = 0; poll < 4000; poll++) begin
      ring_read(ADDR_STATE, state);
      ring_read(ADDR_PHASE0, data);
      if (data != 0) begin
        if (state[2:0] > 3)
          mismatch($sformatf("PHASE0 read 0 after the demux and %08h only in phase %0d",
                             data, state[2:0]));
        break;
      end
      if (state[2:0] >= 5)
        break;
    end
    start = longint'(data[15:0]) + 2;
    note($sformatf("PHASE0 reads %08h", data));
    if (data[31:16] != 16'(-data[15:0]))
      mismatch($sformatf("PHASE0 %08h: band 1 is not the negative of band 0", data));
    entry_edge[entry] = start;
    entry_started[entry] = 1'b1;
    starts_since_reset = 1;
    entry_number[entry] = 1;
    noise_entry = entry;
    status_words[ZERO_SLOT * MAX_UPDATES * 4 + 2] = data;
    note($sformatf("first capture started at edge %0d", start));
    if (start < 2 || start > FIRST_CAPTURE_LIMIT)
      mismatch($sformatf("first capture after the core reset started at edge %0d", start));
    ring_write(ADDR_CTRL, 32'h0);
    commit(COMMIT_BIT);
    wait_entries_done();

    // Core reset while idle, with flags left by the last update
    note("core reset while idle");
    ring_wait(STATUS_SETTLE);
    expect_register(ADDR_STATE, 32'h0, "idle after ENABLE 0");
    expect_register(ADDR_FLAGS, FLAGS_PIVOTS, "flags before the idle reset");
    core_reset_begin();
    ring_wait(STATUS_SETTLE);
    expect_register(ADDR_FLAGS, FLAGS_PIVOTS, "status copy during the core reset");
    expect_register(ADDR_UPDATE_COUNT, 32'h1, "status copy during the core reset");
    ring_write(ADDR_LOAD, 32'h0);
    expect_config(idle_config, "ring registers during the core reset");
    core_reset_end();
    ring_wait(STATUS_SETTLE);
    wait_active(idle_config, "set resent after the core reset");
    expect_register(ADDR_STATE, 32'h0, "after the idle reset");
    expect_register(ADDR_FLAGS, FLAGS_RESET, "after the idle reset");
    expect_register(ADDR_LAGS, 32'h0, "after the idle reset");
    expect_register(ADDR_UPDATE_COUNT, 32'h0, "after the idle reset");
    expect_register(ADDR_CLEAR_AT, 32'h0, "after the idle reset");
    expect_register(ADDR_UPDATE_CYCLES, 32'h0, "after the idle reset");
    expect_register(ADDR_PHASE0, 32'h0, "after the idle reset");

    // Ring reset while idle, with a status read in the first ring cycle
    note("ring reset while idle");
    ring_reset_begin();
    #($urandom % 20);
    ring_reset_end();
    ring_first_cycle(make_frame(0, 0, 0, ADDR_FLAGS, 32'h0), returned, result);
    if (!returned || result[47:32] !== {2'b01, 4'd0, ADDR_FLAGS} ||
        (result[8:0] != 0 && result[8:0] != FLAGS_RESET[8:0]))
      mismatch($sformatf("FLAGS read in the first ring cycle returned %b %012h", returned,
                         result));
    wait_ring_idle("the reload after the ring reset");
    expect_config(idle_config, "ring registers reloaded from the core");
    expect_register(ADDR_FLAGS, FLAGS_RESET, "after the ring reset");

    // Core reset in mid-traffic, during separation with backpressure
    note("core reset during separation");
    write_config(work_config);
    commit(COMMIT_BIT);
    wait_active(work_config, "workload set");
    ready_random = 1'b1;
    entry = add_entry(0, 0, free_edge(0), 1'b0);
    while (entry_coef_edge[entry] < 0)
      @(negedge clk);
    wait_core_edges(64 + $urandom % 400);
    core_reset_begin();
    expect_config(work_config, "ring registers during the core reset");
    expect_register(ADDR_UPDATE_COUNT, 32'h1, "status copy during the core reset");
    #($urandom % 40);
    core_reset_end();
    ready_random = 1'b0;
    wait_active(work_config, "set resent after the core reset");

    // Ring reset in mid-traffic while the core accumulates
    note("ring reset during ring traffic and accumulation");
    entry = add_entry(0, 0, free_edge(0), 1'b0);
    wait_entry_started(entry);
    wait_phase(4, "ring reset during accumulation");
    ring_loss_allowed = 1'b1;
    traffic_first_cycle = 0;
    fork
      ring_traffic(90);
      begin
        ring_wait(10 + $urandom % 30);
        ring_reset_begin();
        #($urandom % 30);
        ring_reset_end();
      end
    join
    ring_loss_allowed = 1'b0;
    if (traffic_first_cycle == 0)
      mismatch("no frame met the first ring cycle after the ring reset");
    wait_ring_idle("the reload during an update");
    value = work_config;
    if (traffic_known)
      value.freq1 = traffic_freq1;
    expect_config(value, "ring registers after the reload, FREQ1 written after the reset");
    ring_write(ADDR_FREQ1, work_config.freq1);
    wait_entry_done(entry);

    // Both resets at the minimum length from a random point of an update
    note("both resets at the minimum length");
    entry = add_entry(0, 1, -1, 1'b1);
    wait_entry_started(entry);
    wait_core_edges($urandom % 42000);
    ring_loss_allowed = 1'b1;
    traffic_first_cycle = 0;
    fork
      ring_traffic(60);
      begin
        ring_wait(5 + $urandom % 30);
        both_resets(reset_min_ns);
      end
    join
    ring_loss_allowed = 1'b0;
    if (traffic_first_cycle == 0)
      mismatch("no frame met the first ring cycle after both resets");
    ring_wait(STATUS_SETTLE);
    wait_ring_idle("both resets");
    value = CONFIG_RESET;
    if (traffic_known)
      value.freq1 = traffic_freq1;
    expect_config(value, "ring registers after both resets");
    wait_active(CONFIG_RESET, "active set after both resets");
    expect_register(ADDR_FLAGS, FLAGS_RESET, "after both resets");
    expect_register(ADDR_UPDATE_COUNT, 32'h0, "after both resets");
    expect_bits(ADDR_STATE, 32'h0, 32'h1F, "after both resets");

    // Resets in each cycle of a commit transfer
    note("resets during commit transfers");
    old_set = CONFIG_RESET;
    write_config(old_set);
    steps = 56;
    for (int step = 0; step < steps; step++)
      for (int kind = 0; kind < 3; kind++) begin
        if (kind == 2 && step % 8 != 3)
          continue;
        new_set = random_config(1'($urandom));
        write_config(new_set);
        commit_with_reset(kind, 0.3 + step * clk_period_ns);
        ring_wait(STATUS_SETTLE);
        wait_ring_idle("a reset during a commit transfer");
        if (kind == 0) begin
          wait_active(new_set, $sformatf("core reset %0d cycles into a commit", step));
          expect_config(new_set, "ring registers after a core reset during a commit");
          old_set = new_set;
        end else if (kind == 1) begin
          read_active(value);
          if (!config_same(value, old_set) && !config_same(value, new_set))
            mismatch($sformatf("ring reset %0d cycles into a commit left %s, neither %s nor %s",
                               step, config_text(value), config_text(old_set),
                               config_text(new_set)));
          expect_config(value, "ring registers reloaded after a ring reset during a commit");
          old_set = value;
        end else begin
          wait_active(CONFIG_RESET, "both resets during a commit");
          expect_config(CONFIG_RESET, "ring registers after both resets during a commit");
          old_set = CONFIG_RESET;
        end
      end
    note($sformatf("%0d commit transfers interrupted", steps * 2 + steps / 8));
    wait_entries_done();
  endtask

  // COMMIT frame with a reset of the chosen kind delay_ns after it is driven
  task automatic commit_with_reset(input int kind, input real delay_ns);
    bit returned;
    logic [47:0] result;
    logic [47:0] frame;
    int window;
    frame = make_frame(1, 0, 0, ADDR_COMMIT, COMMIT_BIT);
    ring_loss_allowed = 1'b1;
    wait_ring_ready();
    ring_lock();
    @(negedge ring_clk);
    ring_drive(frame);
    fork
      begin
        @(negedge ring_clk);
        window = ring_window_last();
        returned = ring_out_valid;
        result = ring_out_frame;
        ring_idle();
      end
      begin
        #(delay_ns);
        if (kind == 0) begin
          core_reset_begin();
          core_reset_end();
        end else if (kind == 1) begin
          ring_reset_begin();
          ring_reset_end();
        end else begin
          both_resets(reset_min_ns);
        end
      end
    join
    ring_busy = 1'b0;
    ring_loss_allowed = 1'b0;
    if (window == WINDOW_NORMAL && (!returned || result !== make_frame(1, 1, 0, ADDR_COMMIT, COMMIT_BIT)))
      mismatch($sformatf("COMMIT frame returned %b %012h", returned, result));
  endtask

  // Core reset in mid-accumulation, then a single-capture update
  task automatic test_reset_accumulate();
    logic [31:0] state;
    int entry;
    load_case(0, "workload");
    load_case(1, "single");
    start_session(0, 1'b0);
    entry = add_entry(0, 0, free_edge(case_params[0][5]), 1'b0);
    entry = add_entry(0, 1, -1, 1'b1);
    wait_entry_started(entry);
    wait_phase(4, "accumulation of the second update");
    wait_core_edges(200 + $urandom % 10000);
    ring_read(ADDR_STATE, state);
    if (state[2:0] != 4)
      mismatch($sformatf("accumulation ended before the reset (STATE %02h)", state[5:0]));
    note("core reset in mid-accumulation");
    start_session(1, 1'b0);
    expect_register(ADDR_FLAGS, FLAGS_RESET, "sums empty after the reset");
    expect_register(ADDR_UPDATE_COUNT, 32'h0, "after the reset");
    schedule_case(1);
    wait_entries_done();
  endtask

  // Configuration across resets
  task automatic test_config_resets();
    config_t single_config;
    config_t held;
    config_t value;
    config_t partial;
    logic [31:0] data;
    logic [31:0] freq0;
    logic [47:0] result;
    int entry;
    bit returned;

    load_case(0, "single");
    load_case(1, "workload");
    load_case(2, "commit_alt");
    single_config = case_config(0);

    // Both resets, the ring released first, and a commit while the core is in reset
    note("commit while the core is still in reset after both resets");
    write_config(single_config);
    commit(COMMIT_BIT);
    ring_read(ADDR_RING_STATUS, data);
    if (ring_last_ok && !data[0])
      mismatch("RING_STATUS does not show the commit waiting for the core reset");
    expect_no_report("the core still in reset after both resets");
    #($urandom % 30);
    core_reset_end();
    wait_active(single_config, "commit made during the core reset");
    schedule_case(0);
    wait_entries_done();

    // Core reset alone, with a commit during it
    note("commit during a core reset");
    core_reset_begin();
    value = random_config(1'b0);
    write_config(value);
    commit(COMMIT_BIT);
    ring_read(ADDR_RING_STATUS, data);
    if (ring_last_ok && !data[0])
      mismatch("RING_STATUS does not show the commit waiting during the core reset");
    read_active(held);
    if (!config_same(held, single_config))
      mismatch($sformatf("active set reads %s during the core reset, expected the last copy %s",
                         config_text(held), config_text(single_config)));
    core_reset_end();
    wait_active(value, "commit made during a core reset");

    // Ring reset while a commit is held, then a partial write and commit
    note("ring reset while a commit is held in the core");
    value = case_config(1);
    write_config(value);
    commit(COMMIT_BIT);
    wait_active(value, "workload set");
    entry = add_entry(1, 0, free_edge(0), 1'b0);
    wait_entry_started(entry);
    wait_phase(4, "held commit during accumulation");
    held = case_config(2);
    held.load = $urandom & 32'hFFFF;
    write_config(held);
    commit(COMMIT_BIT);
    wait_ring_idle("the held commit");
    ring_wait(STATUS_SETTLE);
    ring_read(ADDR_STATE, data);
    if (!data[3])
      mismatch($sformatf("STATE %02h does not show the held commit", data[5:0]));
    ring_reset_begin();
    #($urandom % 30);
    ring_reset_end();
    wait_ring_idle("the reload of a held set");
    expect_config(held, "ring registers reloaded from the held set");
    ring_write(ADDR_LOAD, case_params[2][3]);
    commit(COMMIT_BIT | CLEAR_BIT);
    wait_ring_idle("the partial commit");
    ring_wait(STATUS_SETTLE);
    ring_read(ADDR_STATE, data);
    if (data[4:3] != 2'b11)
      mismatch($sformatf("STATE %02h does not show the held commit and clear", data[5:0]));
    read_active(partial);
    if (!config_same(partial, value))
      mismatch($sformatf("active set changed to %s during the update", config_text(partial)));
    entry = add_entry(2, 0, -1, 1'b1);
    entry_expect_commit[entry] = 1'b1;
    entry_expect_clear[entry] = 1'b1;
    entry_expect_active[entry] = 1'b1;
    entry_active[entry] = case_config(2);
    wait_entries_done();

    // Ring reset alone, with a write in its first cycle and a commit during the reload
    note("write in the first ring cycle after a ring reset");
    ring_reset_begin();
    #($urandom % 30);
    ring_reset_end();
    freq0 = (case_params[2][1] + 1 + $urandom % 1000) & 32'hFFFF;
    ring_first_cycle(make_frame(1, 0, 0, ADDR_FREQ0, freq0), returned, result);
    if (!returned || result !== make_frame(1, 1, 0, ADDR_FREQ0, freq0))
      mismatch($sformatf("write in the first ring cycle returned %b %012h", returned, result));
    commit(COMMIT_BIT);
    wait_ring_idle("the commit after the reload");
    value = case_config(2);
    value.freq0 = freq0;
    expect_config(value, "ring registers after the reload");
    wait_active(value, "commit written during the reload");
    expect_update_cycles(entry, "after a ring reset");

    // Both resets, the ring released first, with a finished update in the core's last report
    note("status while the core stays in reset after both resets");
    ring_wait(STATUS_SETTLE + $urandom % 8);
    expect_update_cycles(entry, "before both resets");
    core_reset_begin();
    ring_reset_begin();
    #($urandom % 30);
    ring_reset_end();
    for (int round = 0; round < 4; round++) begin
      ring_wait(1 + $urandom % 12);
      expect_no_report($sformatf("the core still in reset after both resets, read %0d", round));
    end
    core_reset_end();
    wait_active(CONFIG_RESET, "set sent as the core leaves reset");
    for (int round = 0; round < 3; round++) begin
      ring_wait(1 + $urandom % 12);
      expect_register(ADDR_UPDATE_CYCLES, 32'h0, "after both resets");
      expect_register(ADDR_UPDATE_COUNT, 32'h0, "after both resets");
    end
  endtask

  // Status reads 0 until the first report after a ring reset
  task automatic expect_no_report(input string what);
    logic [31:0] status;
    ring_read(ADDR_RING_STATUS, status);
    if (ring_last_ok && !status[1])
      mismatch($sformatf("%s: RING_STATUS %0h does not show the reload outstanding", what,
                         status[1:0]));
    expect_register(ADDR_UPDATE_CYCLES, 32'h0, what);
    expect_register(ADDR_UPDATE_COUNT, 32'h0, what);
    expect_register(ADDR_FLAGS, 32'h0, what);
    expect_register(ADDR_PHASE0, 32'h0, what);
  endtask

  // UPDATE_CYCLES keeps the last update's count until the next update ends
  task automatic expect_update_cycles(input int entry, input string what);
    logic [31:0] cycles;
    ring_read(ADDR_UPDATE_CYCLES, cycles);
    if (ring_last_ok && (longint'(cycles) > entry_cycles[entry] + CYCLES_TOLERANCE ||
                         longint'(cycles) + CYCLES_TOLERANCE < entry_cycles[entry]))
      mismatch($sformatf("%s: UPDATE_CYCLES %0d, %s measured %0d at the ports", what, cycles,
                         entry_text(entry), entry_cycles[entry]));
  endtask

  // Ring node frames and every register
  task automatic test_ring();
    logic [9:0] address;
    logic [9:0] mapped [$];
    logic [31:0] data;
    logic [31:0] pattern;
    logic [47:0] frame;
    logic [47:0] result;
    logic [47:0] burst [$];
    logic [31:0] returned_data [$];
    config_t value;
    bit returned;
    int window;

    // Reset values, with the core out of reset
    #($urandom % 30);
    core_reset_end();
    ring_wait(STATUS_SETTLE);
    wait_ring_idle("both resets");
    note("reset values");
    expect_register(ADDR_ID, ID_VALUE, "reset value");
    expect_register(ADDR_CTRL, CONFIG_RESET.ctrl, "reset value");
    expect_register(ADDR_FREQ0, CONFIG_RESET.freq0, "reset value");
    expect_register(ADDR_FREQ1, CONFIG_RESET.freq1, "reset value");
    expect_register(ADDR_LOAD, CONFIG_RESET.load, "reset value");
    expect_register(ADDR_COMMIT, 32'h0, "reset value");
    expect_register(ADDR_RING_STATUS, 32'h0, "reset value");
    expect_bits(ADDR_STATE, 32'h0, 32'h1F, "reset value");
    expect_register(ADDR_FLAGS, FLAGS_RESET, "reset value");
    expect_register(ADDR_LAGS, 32'h0, "reset value");
    expect_register(ADDR_UPDATE_COUNT, 32'h0, "reset value");
    expect_register(ADDR_CLEAR_AT, 32'h0, "reset value");
    expect_register(ADDR_ACTIVE_CTRL, CONFIG_RESET.ctrl, "reset value");
    expect_register(ADDR_ACTIVE_FREQ0, CONFIG_RESET.freq0, "reset value");
    expect_register(ADDR_ACTIVE_FREQ1, CONFIG_RESET.freq1, "reset value");
    expect_register(ADDR_ACTIVE_LOAD, CONFIG_RESET.load, "reset value");
    expect_register(ADDR_UPDATE_CYCLES, 32'h0, "reset value");
    expect_register(ADDR_PHASE0, 32'h0, "reset value");
    ring_read(ADDR_COMMIT_AT, data);
    if (data > 1)
      mismatch($sformatf("COMMIT_AT reads %0d after both resets", data));

    // Frames for other nodes and frames already performed
    note("forwarded and acknowledged frames");
    for (int hop = 0; hop < 16; hop++)
      for (int variant = 0; variant < 4; variant++) begin
        if (hop == 0 && variant < 2)
          continue;
        address = (variant % 2 == 0) ? ADDR_CTRL : ADDR_LOAD;
        frame = make_frame(variant % 2, variant >= 2, hop, address, $urandom);
        ring_transfer(frame, returned, result, window);
        if (!returned || result !== forwarded(frame))
          mismatch($sformatf("frame %012h came back as %b %012h, expected %012h", frame,
                             returned, result, forwarded(frame)));
      end
    expect_config(CONFIG_RESET, "after frames for other nodes");

    // Unmapped addresses read 0 and ignore writes
    note("unmapped addresses");
    for (int count = 0; count < 48; count++) begin
      do
        address = 10'($urandom);
      while (address <= ADDR_LOAD || address == ADDR_COMMIT || address == ADDR_RING_STATUS ||
             (address >= ADDR_STATE && address <= ADDR_PHASE0));
      if (count < 8)
        address = (count < 3) ? 10'h005 + 10'(count) : 10'h00A + 10'(count - 3);
      ring_write(address, $urandom);
      expect_register(address, 32'h0, "unmapped address");
    end
    expect_config(CONFIG_RESET, "after writes to unmapped addresses");
    expect_register(ADDR_ID, ID_VALUE, "after writes to unmapped addresses");

    // Read-write registers
    note("read-write registers");
    mapped = '{ADDR_CTRL, ADDR_FREQ0, ADDR_FREQ1, ADDR_LOAD};
    foreach (mapped[index])
      for (int round = 0; round < 5; round++) begin
        pattern = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : $urandom;
        ring_write(mapped[index], pattern);
        expect_register(mapped[index], pattern, "read back");
      end

    // Read-only registers ignore writes
    note("read-only registers");
    mapped = '{ADDR_ID, ADDR_RING_STATUS, ADDR_STATE, ADDR_FLAGS, ADDR_LAGS, ADDR_UPDATE_COUNT,
               ADDR_COMMIT_AT, ADDR_CLEAR_AT, ADDR_ACTIVE_CTRL, ADDR_ACTIVE_FREQ0,
               ADDR_ACTIVE_FREQ1, ADDR_ACTIVE_LOAD, ADDR_UPDATE_CYCLES, ADDR_PHASE0};
    foreach (mapped[index]) begin
      ring_read(mapped[index], data);
      ring_write(mapped[index], ~data);
      ring_wait(STATUS_SETTLE);
      expect_register(mapped[index], data, "read-only register after a write");
    end
    expect_register(ADDR_COMMIT, 32'h0, "COMMIT reads 0");

    // A COMMIT write without a request bit sends nothing
    value = random_config(1'b0);
    write_config(value);
    commit(32'h0);
    ring_wait(STATUS_SETTLE);
    read_active(value);
    if (!config_same(value, CONFIG_RESET))
      mismatch($sformatf("COMMIT write of 0 changed the active set to %s", config_text(value)));

    // Frames back to back
    note("frames back to back");
    ring_traffic(96);

    // Second commit while the first is in transfer, with a new field value
    note("commits in consecutive ring cycles");
    value = random_config(1'b0);
    write_config(value);
    pattern = $urandom & 32'hFFFF;
    value.freq0 = pattern ^ 32'h8000;
    burst.delete();
    burst.push_back(make_frame(1, 0, 0, ADDR_FREQ0, pattern));
    burst.push_back(make_frame(1, 0, 0, ADDR_COMMIT, COMMIT_BIT));
    burst.push_back(make_frame(1, 0, 0, ADDR_FREQ0, value.freq0));
    burst.push_back(make_frame(1, 0, 0, ADDR_COMMIT, COMMIT_BIT));
    repeat (16)
      burst.push_back(make_frame(0, 0, 0, ADDR_RING_STATUS, $urandom));
    ring_burst(burst, returned_data);
    check_status_fall(returned_data, 4, "two commits with a write between");
    wait_active(value, "second of two commits with a write between");
    expect_register(ADDR_RING_STATUS, 32'h0, "after two commits with a write between");

    // Second commit in the cycle after the first, so that it waits for the first acknowledge
    value.load = $urandom & 32'hFFFF;
    burst.delete();
    burst.push_back(make_frame(1, 0, 0, ADDR_LOAD, value.load));
    burst.push_back(make_frame(1, 0, 0, ADDR_COMMIT, COMMIT_BIT));
    burst.push_back(make_frame(1, 0, 0, ADDR_COMMIT, COMMIT_BIT));
    repeat (16)
      burst.push_back(make_frame(0, 0, 0, ADDR_RING_STATUS, $urandom));
    ring_burst(burst, returned_data);
    check_status_fall(returned_data, 3, "two commits back to back");
    wait_active(value, "two commits back to back");
    expect_register(ADDR_RING_STATUS, 32'h0, "after two commits back to back");

    // No capture while ENABLE is 0, even with references offered
    note("references with ENABLE 0 and with ENABLE 1 but no reference");
    value = random_config(1'b0);
    write_config(value);
    commit(COMMIT_BIT);
    wait_active(value, "set with ENABLE 0");
    ref0_noise_forced = 1'b1;
    wait_core_edges(3000);
    ref0_noise_forced = 1'b0;
    ring_write(ADDR_CTRL, 32'h1);
    commit(COMMIT_BIT);
    value.ctrl = 32'h1;
    wait_active(value, "set with ENABLE 1");
    wait_core_edges(2000);
    ring_wait(STATUS_SETTLE);
    expect_register(ADDR_UPDATE_COUNT, 32'h0, "no capture without a reference");
    expect_register(ADDR_STATE, 32'h0, "no capture without a reference");
    expect_register(ADDR_COMMIT_AT, 32'h1, "commits while idle");
  endtask

  // Pivot case, with zero coefficients and intermodulation
  task automatic test_pivot();
    string names [$];
    names.push_back("pivot");
    run_cases(names);
  endtask

  // Solver values at the clamp corner, and sums that fall below -2^36 and rise again
  task automatic test_limits();
    string names [$];
    names.push_back("corner");
    names.push_back("negative_sums");
    run_cases(names);
  endtask

  // Test selection and watchdogs
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    void'($urandom(seed));
    void'($value$plusargs("stop_mismatches=%d", stop_mismatches));
    void'($value$plusargs("shown_mismatches=%d", shown_mismatches));

    // Clock periods in whole picoseconds
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $floor(clk_period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    ring_phase_ns = ($urandom % 10000) / 1000.0;
    reset_min_ns = 4.0 * ring_period_ns;
    if (8.0 * clk_period_ns > reset_min_ns)
      reset_min_ns = 8.0 * clk_period_ns;
    $display("[%s] %s: seed %0d, clk %0.3f ns, ring_clk %0.1f ns at %0.3f ns, minimum reset %0.1f ns",
             stamp(), test_name, seed, clk_period_ns, ring_period_ns, ring_phase_ns,
             reset_min_ns);

    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0) ring_clk = 1'b1;
          #(ring_period_ns / 2.0) ring_clk = 1'b0;
        end
      end
      status_worker();
      forever begin
        #(10000.0);
        if ($realtime > watchdog_ns) begin
          mismatch($sformatf("watchdog: the test ran past %0.0f us", watchdog_ns / 1000.0));
          finish_bench();
        end
        if ($realtime - last_progress > idle_limit_ns) begin
          mismatch($sformatf("watchdog: no stream beat or ring frame for %0.0f us",
                             idle_limit_ns / 1000.0));
          finish_bench();
        end
      end
    join_none

    // Both resets from the start, the ring released first
    core_reset_time = 0;
    ring_reset_time = 0;
    #(reset_min_ns + $urandom % 20);
    ring_reset_end();

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "fullscale": begin
        string names [$];
        names.push_back("fullscale");
        run_cases(names);
      end
      "commits": test_commits();
      "resets": test_resets();
      "reset_accumulate": test_reset_accumulate();
      "config_resets": test_config_resets();
      "ring": test_ring();
      "pivot": test_pivot();
      "limits": test_limits();
      "gap": begin
        string names [$];
        names.push_back("gap");
        run_cases(names);
      end
      "model": begin
        string names [$];
        names.push_back("coherent");
        names.push_back("delay");
        names.push_back("linear");
        names.push_back("clear");
        run_cases(names);
      end
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
