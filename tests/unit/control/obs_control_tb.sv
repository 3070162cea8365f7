// Capture start and control testbench

`timescale 1ps/1ps

module obs_control_tb;

  import obs_pkg::*;

  typedef struct packed {
    logic        enable;
    logic [15:0] freq0;
    logic [15:0] freq1;
    logic [15:0] load;
  } config_t;

  localparam int LOG_EDGES = 1 << 17;
  localparam int NO_EDGE = -1;
  localparam int START_WINDOW = 8;
  localparam int UPDATE_TIMEOUT = 10000;
  localparam int REQUEST_TIMEOUT = 2000;

  // Settings
  int unsigned clk_ps;
  int unsigned ring_ps;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic rst;
  logic ring_rst;

  // Capture pins
  logic        obs_valid;
  logic [11:0] obs_i;
  logic [11:0] obs_q;
  logic        ref0_valid;
  logic [15:0] ref0_i;
  logic [15:0] ref0_q;
  logic        ref1_valid;
  logic [15:0] ref1_i;
  logic [15:0] ref1_q;

  // Crossing wires
  logic        transfer_request;
  logic        transfer_commit;
  logic        transfer_clear;
  logic        transfer_enable;
  logic [15:0] transfer_freq0;
  logic [15:0] transfer_freq1;
  logic [15:0] transfer_load;
  logic        transfer_acknowledge;
  logic        report_request;
  logic [2:0]  report_phase;
  logic        report_commit_held;
  logic        report_clear_held;
  logic        report_fresh;
  logic [8:0]  report_flags;
  logic [15:0] report_lags;
  logic [31:0] report_update_count;
  logic [31:0] report_commit_at;
  logic [31:0] report_clear_at;
  logic        report_active_enable;
  logic [15:0] report_active_freq0;
  logic [15:0] report_active_freq1;
  logic [15:0] report_active_load;
  logic [31:0] report_update_cycles;
  logic [31:0] report_phase0;
  logic        report_latest_enable;
  logic [15:0] report_latest_freq0;
  logic [15:0] report_latest_freq1;
  logic [15:0] report_latest_load;
  logic        report_acknowledge;

  // Control and sequencer wires
  logic        update_idle;
  logic [2:0]  update_phase;
  logic [31:0] update_count;
  logic [31:0] update_cycles;
  logic        cfg_enable;
  logic [15:0] cfg_freq0;
  logic [15:0] cfg_freq1;
  logic [15:0] cfg_load;
  logic        change_held;
  logic        start_enable;
  logic        clear_pulse;

  logic capture_started;
  logic capture_done;
  logic demux_done;
  logic products_done;
  logic align_done;
  logic accumulate_done;
  logic solver_done;
  logic coef_done;
  logic separation_done;
  logic arm;
  logic start_front;
  logic start_align;
  logic start_accumulate;
  logic start_solver;
  logic start_coef;
  logic start_separation;

  // Reset synchronizers
  obs_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  obs_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst(ring_rst)
  );

  // Core control
  // The enable ports are joined by name with .*, so the testbench builds
  // against either sequencer port list (start_enable, or cfg_enable with
  // change_held).
  obs_ctrl_core u_ctrl (
    .clk(clk),
    .rst(rst),
    .ring_rst(ring_rst),
    .transfer_request(transfer_request),
    .transfer_commit(transfer_commit),
    .transfer_clear(transfer_clear),
    .transfer_enable(transfer_enable),
    .transfer_freq0(transfer_freq0),
    .transfer_freq1(transfer_freq1),
    .transfer_load(transfer_load),
    .transfer_acknowledge(transfer_acknowledge),
    .report_request(report_request),
    .report_phase(report_phase),
    .report_commit_held(report_commit_held),
    .report_clear_held(report_clear_held),
    .report_fresh(report_fresh),
    .report_flags(report_flags),
    .report_lags(report_lags),
    .report_update_count(report_update_count),
    .report_commit_at(report_commit_at),
    .report_clear_at(report_clear_at),
    .report_active_enable(report_active_enable),
    .report_active_freq0(report_active_freq0),
    .report_active_freq1(report_active_freq1),
    .report_active_load(report_active_load),
    .report_update_cycles(report_update_cycles),
    .report_phase0(report_phase0),
    .report_latest_enable(report_latest_enable),
    .report_latest_freq0(report_latest_freq0),
    .report_latest_freq1(report_latest_freq1),
    .report_latest_load(report_latest_load),
    .report_acknowledge(report_acknowledge),
    .update_idle(update_idle),
    .update_phase(update_phase),
    .status_flags(9'd0),
    .status_lags(16'd0),
    .update_count(update_count),
    .update_cycles(update_cycles),
    .phase0_band0(16'd0),
    .phase0_band1(16'd0),
    .cfg_enable(cfg_enable),
    .cfg_freq0(cfg_freq0),
    .cfg_freq1(cfg_freq1),
    .cfg_load(cfg_load),
    .change_held(change_held),
    .clear_pulse(clear_pulse),
    .*
  );

  // Update sequencer
  obs_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .capture_started(capture_started),
    .capture_done(capture_done),
    .demux_done(demux_done),
    .products_done(products_done),
    .align_done(align_done),
    .accumulate_done(accumulate_done),
    .solver_done(solver_done),
    .coef_done(coef_done),
    .separation_done(separation_done),
    .arm(arm),
    .start_front(start_front),
    .start_align(start_align),
    .start_accumulate(start_accumulate),
    .start_solver(start_solver),
    .start_coef(start_coef),
    .start_separation(start_separation),
    .front_active(),
    .engine_active(),
    .solver_active(),
    .back_active(),
    .phase(update_phase),
    .update_idle(update_idle),
    .update_count(update_count),
    .update_cycles(update_cycles),
    .*
  );

  // Capture and its SRAMs
  logic         capture0_ce;
  logic         capture0_we;
  logic [7:0]   capture0_addr;
  logic [127:0] capture0_wdata;
  logic [127:0] capture0_rdata;
  logic         capture1_ce;
  logic         capture1_we;
  logic [7:0]   capture1_addr;
  logic [127:0] capture1_wdata;
  logic [127:0] capture1_rdata;
  logic         reference_ce;
  logic         reference_we;
  logic [7:0]   reference_addr;
  logic [127:0] reference_wdata;
  logic [127:0] reference_rdata;
  logic [15:0]  capture_time;

  obs_capture u_capture (
    .clk(clk),
    .rst(rst),
    .obs_valid(obs_valid),
    .obs_i(obs_i),
    .obs_q(obs_q),
    .ref0_valid(ref0_valid),
    .ref0_i(ref0_i),
    .ref0_q(ref0_q),
    .ref1_valid(ref1_valid),
    .ref1_i(ref1_i),
    .ref1_q(ref1_q),
    .arm(arm),
    .started(capture_started),
    .capture_time(capture_time),
    .done(capture_done),
    .obs_gap(),
    .ref_short0(),
    .ref_short1(),
    .capture0_ce(capture0_ce),
    .capture0_we(capture0_we),
    .capture0_addr(capture0_addr),
    .capture0_wdata(capture0_wdata),
    .capture0_rdata(capture0_rdata),
    .capture1_ce(capture1_ce),
    .capture1_we(capture1_we),
    .capture1_addr(capture1_addr),
    .capture1_wdata(capture1_wdata),
    .capture1_rdata(capture1_rdata),
    .reference_ce(reference_ce),
    .reference_we(reference_we),
    .reference_addr(reference_addr),
    .reference_wdata(reference_wdata),
    .reference_rdata(reference_rdata)
  );

  obs_sram_256x128 u_capture0_ram (
    .clk(clk),
    .ce(capture0_ce),
    .we(capture0_we),
    .addr(capture0_addr),
    .wdata(capture0_wdata),
    .rdata(capture0_rdata)
  );

  obs_sram_256x128 u_capture1_ram (
    .clk(clk),
    .ce(capture1_ce),
    .we(capture1_we),
    .addr(capture1_addr),
    .wdata(capture1_wdata),
    .rdata(capture1_rdata)
  );

  obs_sram_256x128 u_reference_ram (
    .clk(clk),
    .ce(reference_ce),
    .we(reference_we),
    .addr(reference_addr),
    .wdata(reference_wdata),
    .rdata(reference_rdata)
  );

  // Later units
  // Each done pulse is a register that follows its start pulse by a few
  // cycles. A test can hold back the separation and end it by hand.
  logic [7:0] front_delay;
  logic [7:0] align_delay;
  logic [7:0] accumulate_delay;
  logic [7:0] solver_delay;
  logic [7:0] coef_delay;
  logic [7:0] separation_delay;
  bit         hold_separation;
  bit         separation_kick;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_delay <= '0;
      align_delay <= '0;
      accumulate_delay <= '0;
      solver_delay <= '0;
      coef_delay <= '0;
      separation_delay <= '0;
    end else begin
      front_delay <= {front_delay[6:0], start_front};
      align_delay <= {align_delay[6:0], start_align};
      accumulate_delay <= {accumulate_delay[6:0], start_accumulate};
      solver_delay <= {solver_delay[6:0], start_solver};
      coef_delay <= {coef_delay[6:0], start_coef};
      separation_delay <= {separation_delay[6:0], start_separation};
    end
  end

  assign demux_done = front_delay[4];
  assign products_done = front_delay[6];
  assign align_done = align_delay[2];
  assign accumulate_done = accumulate_delay[3];
  assign solver_done = solver_delay[5];
  assign coef_done = coef_delay[1];
  assign separation_done = (separation_delay[4] & ~hold_separation) | separation_kick;

  // Ring side of the crossing
  int unsigned send_count;
  int unsigned sent_count;
  bit          send_commit;
  bit          send_clear;
  config_t     send_set;
  logic        core_rst_seen;
  logic        send_start;
  logic        send_ready;
  logic        send_launch;
  logic        report_arrived;

  obs_sync_bit #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_sync_core_reset (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(rst),
    .q(core_rst_seen)
  );

  obs_handshake_send u_send_transfer (
    .clk(ring_clk),
    .rst(ring_rst),
    .peer_rst(core_rst_seen),
    .start(send_start),
    .ready(send_ready),
    .busy(),
    .request(transfer_request),
    .acknowledge(transfer_acknowledge)
  );

  assign send_start = send_count != sent_count;
  assign send_launch = send_start & send_ready;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      sent_count <= send_count;
    end else if (send_launch) begin
      sent_count <= sent_count + 1;
      transfer_commit <= send_commit;
      transfer_clear <= send_clear;
      transfer_enable <= send_set.enable;
      transfer_freq0 <= send_set.freq0;
      transfer_freq1 <= send_set.freq1;
      transfer_load <= send_set.load;
    end
  end

  obs_handshake_receive u_receive_report (
    .clk(ring_clk),
    .rst(ring_rst),
    .peer_rst(core_rst_seen),
    .request(report_request),
    .acknowledge(report_acknowledge),
    .arrived(report_arrived)
  );

  // Copy the status as the ring does
  int unsigned status_reports;
  logic [31:0] status_update_count;
  logic [31:0] status_commit_at;
  logic [31:0] status_clear_at;
  config_t     status_active;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      status_reports <= 0;
      status_update_count <= '0;
      status_commit_at <= '0;
      status_clear_at <= '0;
      status_active <= '0;
    end else if (report_arrived) begin
      status_reports <= status_reports + 1;
      status_update_count <= report_update_count;
      status_commit_at <= report_commit_at;
      status_clear_at <= report_clear_at;
      status_active <= '{enable: report_active_enable, freq0: report_active_freq0,
                         freq1: report_active_freq1, load: report_active_load};
    end
  end

  // Number the edges of clk
  // Edge 0 is the first edge at which rst_n is sampled high.
  int edge_number;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edge_number = -1;
    end else begin
      edge_number++;
    end
  end

  // Reference pattern
  // ref0_valid is high at edges ref_first, ref_first + ref_step and so on up
  // to ref_last, and ref0 always carries the number of the edge that samples
  // it, so a captured reference names its own edge.
  int ref_first;
  int ref_last;
  int ref_step;

  function automatic void drive_ref(int next_edge);
    ref0_valid = next_edge >= ref_first && next_edge <= ref_last && (next_edge - ref_first) % ref_step == 0;
    {ref0_i, ref0_q} = 32'(next_edge);
  endfunction

  function automatic void set_ref(int first, int step, int count);
    ref_first = first;
    ref_step = step;
    ref_last = first + step * (count - 1);
    drive_ref(edge_number + 1);
  endfunction

  always @(posedge clk) begin
    #(clk_ps / 4);
    drive_ref(edge_number + 1);
  end

  // Log every cycle
  // The entry for edge E holds the state between edges E and E + 1, taken at
  // the falling edge.
  logic        log_started [LOG_EDGES];
  logic        log_taken [LOG_EDGES];
  logic        log_arm [LOG_EDGES];
  logic        log_held [LOG_EDGES];
  logic        log_clear_pulse [LOG_EDGES];
  logic [2:0]  log_phase [LOG_EDGES];
  logic [31:0] log_count [LOG_EDGES];
  logic [31:0] log_commit_at [LOG_EDGES];
  logic [31:0] log_clear_at [LOG_EDGES];
  logic [15:0] log_capture_time [LOG_EDGES];
  config_t     log_config [LOG_EDGES];

  always @(negedge clk) begin
    if (edge_number >= 0 && edge_number < LOG_EDGES) begin
      log_started[edge_number] = capture_started;
      log_taken[edge_number] = u_capture.start_taken;
      log_arm[edge_number] = arm;
      log_held[edge_number] = change_held;
      log_clear_pulse[edge_number] = clear_pulse;
      log_phase[edge_number] = update_phase;
      log_count[edge_number] = update_count;
      log_commit_at[edge_number] = u_ctrl.commit_at;
      log_clear_at[edge_number] = u_ctrl.clear_at;
      log_capture_time[edge_number] = capture_time;
      log_config[edge_number] = active_config();
    end
  end

  // Bookkeeping
  int unsigned errors;
  int unsigned test_start_errors;
  int unsigned passed;
  int unsigned failed;
  string       test_name;
  logic [31:0] commit_at_expected;
  logic [31:0] clear_at_expected;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("  error at edge %0d in %s: %s", edge_number, test_name, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void check_value(logic [63:0] actual, logic [63:0] expected, string what);
    if (actual !== expected) begin
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
    end
  endfunction

  task automatic test_begin(string name);
    test_name = name;
    test_start_errors = errors;
    $display("RUN  %s", name);
  endtask

  task automatic test_end();
    if (errors == test_start_errors) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors - test_start_errors);
    end
  endtask

  function automatic config_t active_config();
    config_t value;
    value.enable = cfg_enable;
    value.freq0 = cfg_freq0;
    value.freq1 = cfg_freq1;
    value.load = cfg_load;
    return value;
  endfunction

  function automatic config_t random_config(bit enable);
    config_t value;
    value.enable = enable;
    value.freq0 = 16'($urandom);
    value.freq1 = 16'($urandom);
    value.load = 16'($urandom);
    return value;
  endfunction

  function automatic string show(config_t value);
    return $sformatf("{enable %0d, freq0 0x%04h, freq1 0x%04h, load 0x%04h}", value.enable, value.freq0, value.freq1, value.load);
  endfunction

  function automatic void check_config(config_t actual, config_t expected, string what);
    if (actual !== expected) begin
      fail($sformatf("%s is %s, expected %s", what, show(actual), show(expected)));
    end
  endfunction

  // Waits
  // Every wait ends at a falling edge of clk, where the log holds every edge
  // up to edge_number - 1.
  task automatic wait_logged(int last_edge);
    do begin
      @(negedge clk);
    end while (edge_number <= last_edge);
  endtask

  task automatic wait_waiting();
    int unsigned cycles;
    cycles = 0;
    while (!(update_idle === 1'b1 && change_held === 1'b0) && cycles < UPDATE_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < UPDATE_TIMEOUT, "the core did not return to waiting");
    @(negedge clk);
  endtask

  task automatic wait_phase(logic [2:0] phase);
    int unsigned cycles;
    cycles = 0;
    while (update_phase !== phase && cycles < UPDATE_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < UPDATE_TIMEOUT, $sformatf("phase %0d not reached", phase));
  endtask

  task automatic wait_update_end(logic [31:0] count);
    int unsigned cycles;
    cycles = 0;
    while (!(update_idle === 1'b1 && update_count === count) && cycles < UPDATE_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < UPDATE_TIMEOUT, $sformatf("update %0d did not end", count));
  endtask

  // Send a commit or clear from the ring side
  task automatic ring_send(bit commit, bit clear, config_t value);
    @(negedge ring_clk);
    send_commit = commit;
    send_clear = clear;
    send_set = value;
    send_count++;
  endtask

  // Find the edge that sets the held flag
  // The flags are set at the edge after the one where the core takes the
  // transfer, so the edge is known one cycle ahead and a reference can still
  // be placed on it.
  task automatic wait_request_edge(output int request_edge);
    int unsigned cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!(u_ctrl.take_commit || u_ctrl.take_clear) && cycles < REQUEST_TIMEOUT);
    check(cycles < REQUEST_TIMEOUT, "the request did not reach the core");
    request_edge = edge_number + 1;
  endtask

  // Check the held flag and the moment the request is applied
  task automatic check_request(int held_edge, int apply_edge, bit commit, bit clear,
                               config_t old_config, config_t new_config, logic [31:0] first_update);
    int pulses;
    wait_logged(apply_edge + 4);
    check(log_held[held_edge - 1] === 1'b0, $sformatf("held flag already set at edge %0d", held_edge - 1));
    for (int index = held_edge; index < apply_edge; index++) begin
      check(log_held[index] === 1'b1, $sformatf("held flag low at edge %0d, expected it set from edge %0d to %0d",
                                                index, held_edge, apply_edge - 1));
    end
    check(log_held[apply_edge] === 1'b0, $sformatf("held flag still set at edge %0d, when it should be applied", apply_edge));
    check_config(log_config[apply_edge - 1], old_config, $sformatf("active set at edge %0d", apply_edge - 1));
    check_config(log_config[apply_edge], new_config, $sformatf("active set at edge %0d", apply_edge));
    if (commit) begin
      check_value(log_commit_at[apply_edge], first_update, $sformatf("COMMIT_AT at edge %0d", apply_edge));
    end
    if (clear) begin
      check_value(log_clear_at[apply_edge], first_update, $sformatf("CLEAR_AT at edge %0d", apply_edge));
    end

    // count the clear pulses around the request
    pulses = 0;
    for (int index = held_edge - 1; index <= apply_edge + 3; index++) begin
      pulses += int'(log_clear_pulse[index] === 1'b1);
    end
    check_value(pulses, clear ? 1 : 0, "clear pulses");
    if (clear) begin
      check(log_clear_pulse[apply_edge] === 1'b1, $sformatf("no clear pulse at edge %0d", apply_edge));
    end
  endtask

  // Check that no capture starts between two edges
  task automatic check_no_start(int first, int last);
    wait_logged(last);
    for (int index = first; index <= last; index++) begin
      if (log_started[index] === 1'b1) begin
        fail($sformatf("capture started at edge %0d", index));
        break;
      end
    end
  endtask

  // Check a capture start cycle by cycle
  // The capture whose sample 0 is taken at edge K raises started between
  // edges K and K + 1, and the sequencer counts it at edge K + 1.
  task automatic check_start(int first, int expected_edge, logic [31:0] count, config_t expected_config);
    int          start_edge;
    int          next_ref;
    logic [127:0] row;
    wait_logged(expected_edge + START_WINDOW);

    // find the start
    start_edge = NO_EDGE;
    for (int index = first; index <= expected_edge + START_WINDOW; index++) begin
      if (log_started[index] === 1'b1) begin
        start_edge = index;
        break;
      end
    end
    if (start_edge == NO_EDGE) begin
      fail($sformatf("no capture started from edge %0d to %0d, expected one at edge %0d",
                     first, expected_edge + START_WINDOW, expected_edge));
      return;
    end
    if (start_edge != expected_edge) begin
      fail($sformatf("capture started at edge %0d, expected edge %0d", start_edge, expected_edge));
    end

    // follow the start through the capture and the sequencer
    check(log_arm[start_edge] === 1'b1, $sformatf("arm low at edge %0d", start_edge));
    check_value(log_phase[start_edge], PHASE_IDLE, $sformatf("phase at edge %0d", start_edge));
    check_value(log_phase[start_edge + 1], PHASE_CAPTURE, $sformatf("phase at edge %0d", start_edge + 1));
    check(log_taken[start_edge] === 1'b0 && log_taken[start_edge + 1] === 1'b1,
          $sformatf("start_taken not set at edge %0d alone", start_edge + 1));
    check_value(log_count[start_edge], count, $sformatf("UPDATE_COUNT at edge %0d", start_edge));
    check_value(log_count[start_edge + 1], count + 1, $sformatf("UPDATE_COUNT at edge %0d", start_edge + 1));
    check_value(log_capture_time[start_edge + 2], 16'(start_edge - 2), $sformatf("capture time at edge %0d", start_edge + 2));
    check_config(log_config[start_edge + 1], expected_config, $sformatf("active set of update %0d", count + 1));

    // check the first reference row once the update ends
    next_ref = start_edge + ref_step <= ref_last ? start_edge + ref_step : 0;
    wait_update_end(count + 1);
    row = u_reference_ram.u_macro.mem[0];
    check_value(row[31:0], 32'(start_edge), "reference sample 0");
    check_value(row[63:32], 32'(next_ref), "reference sample 1");
  endtask

  // Check the status copy on the ring side
  task automatic check_status(logic [31:0] count);
    int unsigned target;
    int unsigned cycles;
    target = status_reports + 3;
    cycles = 0;
    while (status_reports < target && cycles < 4000) begin
      @(negedge clk);
      cycles++;
    end
    check(status_reports >= target, "status reports stopped");
    check_value(status_update_count, count, "UPDATE_COUNT on the ring side");
    check_value(status_commit_at, commit_at_expected, "COMMIT_AT on the ring side");
    check_value(status_clear_at, clear_at_expected, "CLEAR_AT on the ring side");
    check_config(status_active, active_config(), "ACTIVE set on the ring side");
  endtask

  // Tests

  task automatic test_first_commit();
    config_t     old_config;
    config_t     new_config;
    logic [31:0] count;
    int          held_edge;
    test_begin("first_commit");
    wait_waiting();
    old_config = active_config();
    new_config = random_config(1'b1);
    count = update_count;
    ring_send(1'b1, 1'b0, new_config);
    wait_request_edge(held_edge);
    check_request(held_edge, held_edge + 1, 1'b1, 1'b0, old_config, new_config, count + 1);
    check_no_start(held_edge - 1, held_edge + 4);
    commit_at_expected = count + 1;
    check_status(count);
    test_end();
  endtask

  task automatic test_ordinary_start();
    config_t     active;
    logic [31:0] count;
    int          first;
    int          start_edge;
    test_begin("ordinary_start");
    wait_waiting();
    active = active_config();
    count = update_count;
    first = edge_number;
    repeat (13) @(negedge clk);

    // offer one reference while waiting with nothing held
    start_edge = edge_number + 1;
    set_ref(start_edge, 1, 1);
    check_start(first, start_edge, count, active);
    check_value(log_commit_at[start_edge + 1], commit_at_expected, "COMMIT_AT");
    check(log_held[start_edge] === 1'b0, "held flag set without a request");
    check_status(count + 1);
    test_end();
  endtask

  task automatic test_request_waiting(string name, bit commit, bit clear, int step, int references);
    config_t     old_config;
    config_t     new_config;
    logic [31:0] count;
    int          first;
    int          held_edge;
    test_begin(name);
    wait_waiting();
    old_config = active_config();
    new_config = commit ? random_config(1'b1) : old_config;
    count = update_count;
    first = edge_number;

    // place the first reference on the edge that sets the held flag
    ring_send(commit, clear, new_config);
    wait_request_edge(held_edge);
    set_ref(held_edge, step, references);
    check_start(first, held_edge, count, new_config);
    check_request(held_edge, held_edge + 1, commit, clear, old_config, new_config, count + 1);
    if (commit) begin
      commit_at_expected = count + 1;
    end
    if (clear) begin
      clear_at_expected = count + 1;
    end
    check_status(count + 1);
    test_end();
  endtask

  task automatic test_request_through_update(string name, bit commit, bit clear, logic [2:0] send_phase);
    config_t     old_config;
    config_t     new_config;
    logic [31:0] count;
    int          first_start;
    int          held_edge;
    int          end_edge;
    test_begin(name);
    wait_waiting();
    old_config = active_config();
    new_config = commit ? random_config(1'b1) : old_config;
    count = update_count;
    hold_separation = 1'b1;

    // start an update with the old set
    @(negedge clk);
    first_start = edge_number + 1;
    set_ref(first_start, 1, 1);

    // send the request while it runs
    wait_phase(send_phase);
    ring_send(commit, clear, new_config);
    wait_request_edge(held_edge);
    wait_phase(PHASE_SEPARATE);
    repeat (8) @(negedge clk);
    check(log_phase[held_edge] !== PHASE_IDLE, $sformatf("the request arrived at edge %0d with no update running", held_edge));

    // end the update and offer references from the first waiting edge on
    end_edge = edge_number + 1;
    separation_kick = 1'b1;
    set_ref(end_edge, 1, 48);
    @(negedge clk);
    separation_kick = 1'b0;
    hold_separation = 1'b0;

    check_value(log_phase[end_edge - 1], PHASE_SEPARATE, $sformatf("phase at edge %0d", end_edge - 1));
    check(log_started[first_start] === 1'b1, $sformatf("the first update did not start at edge %0d", first_start));
    check_config(log_config[first_start + 1], old_config, "active set of the first update");
    check_start(first_start + 1, end_edge, count + 1, new_config);
    check_request(held_edge, end_edge + 1, commit, clear, old_config, new_config, count + 2);
    if (commit) begin
      commit_at_expected = count + 2;
    end
    if (clear) begin
      clear_at_expected = count + 2;
    end
    check_status(count + 2);
    test_end();
  endtask

  task automatic test_commit_disables();
    config_t     old_config;
    config_t     new_config;
    logic [31:0] count;
    int          first;
    int          held_edge;
    test_begin("commit_disables");
    wait_waiting();
    old_config = active_config();
    new_config = random_config(1'b0);
    count = update_count;
    first = edge_number;
    ring_send(1'b1, 1'b0, new_config);
    wait_request_edge(held_edge);
    set_ref(held_edge, 1, 64);
    check_no_start(first, held_edge + 72);
    check_request(held_edge, held_edge + 1, 1'b1, 1'b0, old_config, new_config, count + 1);
    check_value(update_count, count, "UPDATE_COUNT");
    check_value(update_phase, PHASE_IDLE, "phase");
    commit_at_expected = count + 1;
    check_status(count);
    test_end();
  endtask

  // Enable with references already running
  // The commit is applied between edges H and H + 1, where the capture
  // already sees the enable it brings, so the reference sampled at H starts
  // the capture. Every earlier reference met ENABLE 0.
  task automatic test_commit_enables();
    config_t     old_config;
    config_t     new_config;
    logic [31:0] count;
    int          first;
    int          held_edge;
    test_begin("commit_enables");
    wait_waiting();
    old_config = active_config();
    check(old_config.enable === 1'b0, "ENABLE not 0 before the test");
    new_config = random_config(1'b1);
    count = update_count;
    first = edge_number + 1;
    set_ref(first, 1, 1 << 20);
    repeat (16) @(negedge clk);
    ring_send(1'b1, 1'b0, new_config);
    wait_request_edge(held_edge);
    set_ref(first, 1, held_edge + 48 - first);
    check_start(first, held_edge, count, new_config);
    check_request(held_edge, held_edge + 1, 1'b1, 1'b0, old_config, new_config, count + 1);
    commit_at_expected = count + 1;
    check_status(count + 1);
    test_end();
  endtask

  // Finish with a summary
  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("clk_ps=%d", clk_ps)) begin
      clk_ps = 909;
    end
    if (!$value$plusargs("ring_ps=%d", ring_ps)) begin
      ring_ps = 10000;
    end
    $display("clk %0d ps, ring_clk %0d ps", clk_ps, ring_ps);

    // start the clocks
    clk = 1'b0;
    ring_clk = 1'b0;
    fork
      forever begin
        #(clk_ps / 2) clk = 1'b1;
        #(clk_ps - clk_ps / 2) clk = 1'b0;
      end
      forever begin
        #(ring_ps / 2) ring_clk = 1'b1;
        #(ring_ps - ring_ps / 2) ring_clk = 1'b0;
      end
      begin
        #(64'(200000) * clk_ps);
        fail("timeout");
        failed++;
        finish();
      end
    join_none

    // hold the pins quiet
    obs_valid = 1'b0;
    obs_i = '0;
    obs_q = '0;
    ref1_valid = 1'b0;
    ref1_i = '0;
    ref1_q = '0;
    ref_first = 0;
    ref_last = -1;
    ref_step = 1;
    edge_number = -1;
    drive_ref(0);
    hold_separation = 1'b0;
    separation_kick = 1'b0;
    send_count = 0;
    commit_at_expected = '0;
    clear_at_expected = '0;
    test_name = "reset";

    // reset both sides
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(4 * ring_ps + 4 * clk_ps + 137);
    ring_rst_n = 1'b1;
    #(2 * ring_ps + 311);
    rst_n = 1'b1;
    wait (rst === 1'b0 && ring_rst === 1'b0);
    repeat (4) @(posedge ring_clk);
    @(negedge clk);

    test_first_commit();
    test_ordinary_start();
    test_request_waiting("commit_continuous_reference", 1'b1, 1'b0, 1, 48);
    test_request_waiting("clear_continuous_reference", 1'b0, 1'b1, 1, 48);
    test_request_waiting("commit_and_clear_continuous_reference", 1'b1, 1'b1, 1, 48);
    test_request_waiting("commit_single_reference", 1'b1, 1'b0, 1, 1);
    test_request_waiting("clear_single_reference", 1'b0, 1'b1, 1, 1);
    test_request_waiting("commit_reference_every_four", 1'b1, 1'b0, 4, 12);
    test_request_through_update("commit_held_through_update", 1'b1, 1'b0, PHASE_CAPTURE);
    test_request_through_update("clear_held_through_update", 1'b0, 1'b1, PHASE_SEPARATE);
    test_commit_disables();
    test_commit_enables();
    finish();
  end

endmodule
