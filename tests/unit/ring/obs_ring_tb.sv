// Register ring and crossings testbench

`timescale 1ps/1ps

module obs_ring_tb;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_NCO_FREQ0 = 10'h002;
  localparam logic [9:0] ADDRESS_NCO_FREQ1 = 10'h003;
  localparam logic [9:0] ADDRESS_LOAD = 10'h004;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h008;
  localparam logic [9:0] ADDRESS_RING_STATUS = 10'h009;
  localparam logic [9:0] ADDRESS_STATE = 10'h010;
  localparam logic [9:0] ADDRESS_FLAGS = 10'h011;
  localparam logic [9:0] ADDRESS_LAGS = 10'h012;
  localparam logic [9:0] ADDRESS_UPDATE_COUNT = 10'h013;
  localparam logic [9:0] ADDRESS_COMMIT_AT = 10'h014;
  localparam logic [9:0] ADDRESS_CLEAR_AT = 10'h015;
  localparam logic [9:0] ADDRESS_ACTIVE_CTRL = 10'h016;
  localparam logic [9:0] ADDRESS_ACTIVE_FREQ0 = 10'h017;
  localparam logic [9:0] ADDRESS_ACTIVE_FREQ1 = 10'h018;
  localparam logic [9:0] ADDRESS_ACTIVE_LOAD = 10'h019;
  localparam logic [9:0] ADDRESS_UPDATE_CYCLES = 10'h01A;
  localparam logic [9:0] ADDRESS_PHASE0 = 10'h01B;

  localparam logic [31:0] ID_VALUE = 32'h0B5A_0001;

  typedef struct packed {
    logic        enable;
    logic [15:0] freq0;
    logic [15:0] freq1;
    logic [15:0] load;
  } config_t;

  localparam config_t CONFIG_RESET = '{enable: 1'b0, freq0: 16'd0, freq1: 16'd0, load: 16'h0010};

  // Settings
  int unsigned clk_ps;
  int unsigned ring_ps;
  int unsigned soak_rounds;
  int unsigned sweep_steps;
  int unsigned reset_ps;
  int unsigned jitter_ps;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic rst;
  logic ring_rst;

  // Ring ports
  logic        ring_in_valid;
  logic [47:0] ring_in_frame;
  logic        ring_out_valid;
  logic [47:0] ring_out_frame;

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

  // Sequencer side
  logic        update_idle;
  logic [2:0]  update_phase;
  logic [8:0]  status_flags;
  logic [15:0] status_lags;
  logic [31:0] update_count;
  logic [31:0] update_cycles;
  logic [15:0] phase0_band0;
  logic [15:0] phase0_band1;
  logic        cfg_enable;
  logic [15:0] cfg_freq0;
  logic [15:0] cfg_freq1;
  logic [15:0] cfg_load;
  logic        change_held;
  logic        start_enable;
  logic        clear_pulse;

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

  // Ring node
  obs_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .core_rst(rst),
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
    .report_acknowledge(report_acknowledge)
  );

  // Core side
  obs_ctrl_core u_core (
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
    .status_flags(status_flags),
    .status_lags(status_lags),
    .update_count(update_count),
    .update_cycles(update_cycles),
    .phase0_band0(phase0_band0),
    .phase0_band1(phase0_band1),
    .cfg_enable(cfg_enable),
    .cfg_freq0(cfg_freq0),
    .cfg_freq1(cfg_freq1),
    .cfg_load(cfg_load),
    .change_held(change_held),
    .start_enable(start_enable),
    .clear_pulse(clear_pulse)
  );

  // Bookkeeping
  int unsigned errors;
  int unsigned test_start_errors;
  int unsigned passed;
  int unsigned failed;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("  error at %0t ps in %s: %s", $time, test_name, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void check_value(logic [63:0] actual, logic [63:0] expected, string what);
    if (actual !== expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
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

  function automatic config_t core_config();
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

  // Sequencer model
  // Updates run while enabled, each update_length cycles long, and never start
  // while the core holds a change.
  bit          run_updates;
  int unsigned update_length;
  int unsigned update_elapsed;
  bit          record_update;
  logic [2:0]  idle_phase;
  bit          count_preset;
  logic [31:0] count_value;
  config_t     update_config [int unsigned];

  always @(posedge clk) begin
    if (rst) begin
      update_idle <= 1'b1;
      update_phase <= idle_phase;
      update_count <= 32'd0;
      update_cycles <= 32'd0;
      update_elapsed <= 0;
      record_update <= 1'b0;
    end else if (update_idle) begin
      update_phase <= idle_phase;
      if (count_preset) begin
        update_count <= count_value;
        count_preset <= 1'b0;
      end else if (run_updates && start_enable) begin
        update_idle <= 1'b0;
        update_phase <= 3'd1;
        update_count <= update_count + 32'd1;
        update_elapsed <= 0;
        record_update <= 1'b1;
      end
    end else begin
      // note the set one edge after the start, where a request applied at the start is active
      if (record_update) begin
        update_config[update_count] = core_config();
        record_update <= 1'b0;
      end
      update_elapsed <= update_elapsed + 1;
      update_phase <= 3'(1 + ((update_elapsed + 1) * 7) / update_length);
      if (update_elapsed + 1 >= update_length) begin
        update_idle <= 1'b1;
        update_phase <= idle_phase;
        update_cycles <= update_length;
      end
    end
  end

  // Core output monitor
  bit          core_armed;
  bit          rst_before;
  bit          idle_before;
  config_t     config_before;
  logic [31:0] count_before;
  int unsigned clear_pulses;
  logic [31:0] clear_point;
  logic [31:0] change_point;

  always @(posedge clk) begin
    if (core_armed) begin
      if (rst_before) begin
        check_config(core_config(), CONFIG_RESET, "configuration after a core reset cycle");
        check(!clear_pulse, "clear pulse after a core reset cycle");
        check(!change_held, "change held after a core reset cycle");
      end else begin
        if (core_config() !== config_before) begin
          check(idle_before, "configuration changed while an update ran");
          change_point = count_before + 32'd1;
        end
        if (clear_pulse) begin
          check(idle_before, "clear pulse while an update ran");
          clear_pulses++;
          clear_point = count_before + 32'd1;
        end
      end
    end
    if (rst === 1'b1) begin
      core_armed = 1'b1;
    end
    rst_before = rst;
    idle_before = update_idle;
    config_before = core_config();
    // an update may start at the edge that applies a change, so count from the cycle before
    count_before = update_count;
  end

  // Ring output monitor
  bit ring_armed;
  bit valid_expected;

  always @(posedge ring_clk) begin
    if (ring_armed) begin
      check(ring_out_valid === valid_expected, "ring_out_valid does not follow ring_in_valid by one cycle");
    end
    valid_expected = !ring_rst && ring_in_valid;
    if (ring_rst === 1'b1) begin
      ring_armed = 1'b1;
    end
  end

  // Ring access
  // Every step starts at a falling edge of ring_clk and ends at the next one,
  // where the output holds the result of the frame driven in the step.
  bit step_reset;
  bit last_dropped;

  task automatic ring_align();
    @(negedge ring_clk);
  endtask

  task automatic ring_wait(int unsigned cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_step(bit valid, logic [47:0] frame);
    ring_in_valid = valid;
    ring_in_frame = frame;
    step_reset = ring_rst;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  function automatic logic [47:0] make_frame(bit write, bit ack, logic [3:0] hop, logic [9:0] address, logic [31:0] data);
    return {write, ack, hop, address, data};
  endfunction

  task automatic reg_read(logic [9:0] address, output logic [31:0] data);
    logic [31:0] filler;
    filler = $urandom;
    ring_step(1'b1, make_frame(1'b0, 1'b0, 4'd0, address, filler));
    last_dropped = step_reset;
    data = ring_out_frame[31:0];
    if (step_reset) begin
      check(!ring_out_valid, "frame not dropped during a ring reset");
    end else begin
      check(ring_out_valid === 1'b1, "read frame lost");
      check(ring_out_frame[47:32] === {1'b0, 1'b1, 4'd0, address}, $sformatf("read of 0x%03h returned header 0x%04h", address, ring_out_frame[47:32]));
    end
  endtask

  task automatic reg_write(logic [9:0] address, logic [31:0] data);
    ring_step(1'b1, make_frame(1'b1, 1'b0, 4'd0, address, data));
    last_dropped = step_reset;
    if (step_reset) begin
      check(!ring_out_valid, "frame not dropped during a ring reset");
    end else begin
      check(ring_out_valid === 1'b1, "write frame lost");
      check_value(ring_out_frame, make_frame(1'b1, 1'b1, 4'd0, address, data), $sformatf("write frame to 0x%03h on return", address));
    end
  endtask

  task automatic expect_read(logic [9:0] address, logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (!last_dropped) begin
      check_value(data, expected, $sformatf("register 0x%03h", address));
    end
  endtask

  task automatic write_config(config_t value);
    reg_write(ADDRESS_CTRL, {$urandom} & 32'hFFFF_FFFE | 32'(value.enable));
    reg_write(ADDRESS_NCO_FREQ0, {16'($urandom), value.freq0});
    reg_write(ADDRESS_NCO_FREQ1, {16'($urandom), value.freq1});
    reg_write(ADDRESS_LOAD, {16'($urandom), value.load});
  endtask

  task automatic read_config(output config_t value);
    logic [31:0] data;
    reg_read(ADDRESS_CTRL, data);
    value.enable = data[0];
    reg_read(ADDRESS_NCO_FREQ0, data);
    value.freq0 = data[15:0];
    reg_read(ADDRESS_NCO_FREQ1, data);
    value.freq1 = data[15:0];
    reg_read(ADDRESS_LOAD, data);
    value.load = data[15:0];
  endtask

  task automatic read_active(output config_t value);
    logic [31:0] data;
    reg_read(ADDRESS_ACTIVE_CTRL, data);
    value.enable = data[0];
    reg_read(ADDRESS_ACTIVE_FREQ0, data);
    value.freq0 = data[15:0];
    reg_read(ADDRESS_ACTIVE_FREQ1, data);
    value.freq1 = data[15:0];
    reg_read(ADDRESS_ACTIVE_LOAD, data);
    value.load = data[15:0];
  endtask

  task automatic commit();
    reg_write(ADDRESS_COMMIT, 32'h1);
  endtask

  task automatic clear();
    reg_write(ADDRESS_COMMIT, 32'h2);
  endtask

  // Resets
  task automatic core_reset(int unsigned length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int unsigned length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset(int unsigned length, int unsigned core_extra, int unsigned ring_extra);
    fork
      core_reset(length + core_extra);
      ring_reset(length + ring_extra);
    join
  endtask

  // Wait until every request has landed and the status copy has caught up
  task automatic settle();
    logic [31:0] data;
    int unsigned tries;
    wait (rst_n && ring_rst_n);
    wait (!rst && !ring_rst);
    ring_align();
    tries = 0;
    do begin
      reg_read(ADDRESS_RING_STATUS, data);
      tries++;
    end while ((data != 32'd0 || change_held) && tries < 20000);
    check(tries < 20000, "requests did not settle");
    ring_wait(24);
  endtask

  // Check that every copy of the configuration agrees after settling
  task automatic check_agreement(config_t expected, string where);
    config_t ring_value;
    config_t active_value;
    logic [31:0] data;
    check_config(core_config(), expected, {"core configuration ", where});
    read_config(ring_value);
    check_config(ring_value, expected, {"ring registers ", where});
    read_active(active_value);
    check_config(active_value, expected, {"ACTIVE registers ", where});
    reg_read(ADDRESS_STATE, data);
    check_value(data[5:3], 3'b000, {"STATE fresh and held bits ", where});
  endtask

  // Commit a whole set and wait for it
  task automatic establish(config_t value);
    ring_align();
    write_config(value);
    commit();
    settle();
    check_config(core_config(), value, "core configuration after a commit");
  endtask

  task automatic stop_updates();
    run_updates = 1'b0;
    wait (update_idle === 1'b1);
    ring_align();
  endtask

  // Tests

  task automatic test_reset_values(bit core_first, int unsigned length);
    logic [31:0] data;
    test_begin(core_first ? "reset_values_core_released_first" : "reset_values_ring_released_first");
    both_reset(length, core_first ? 0 : 3 * reset_ps, core_first ? 3 * reset_ps : 0);
    wait (!ring_rst);
    ring_align();
    // read in the first cycle after the ring reset
    expect_read(ADDRESS_STATE, 32'd0);
    reg_read(ADDRESS_RING_STATUS, data);
    check(data[1] === 1'b1, "reload not outstanding right after the ring reset");
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_CTRL, 32'd0);
    expect_read(ADDRESS_NCO_FREQ0, 32'd0);
    expect_read(ADDRESS_NCO_FREQ1, 32'd0);
    expect_read(ADDRESS_LOAD, 32'h10);
    expect_read(ADDRESS_COMMIT, 32'd0);
    settle();
    check_agreement(CONFIG_RESET, "after both resets");
    expect_read(ADDRESS_RING_STATUS, 32'd0);
    expect_read(ADDRESS_UPDATE_COUNT, 32'd0);
    expect_read(ADDRESS_COMMIT_AT, 32'd1);
    expect_read(ADDRESS_CLEAR_AT, 32'd0);
    expect_read(ADDRESS_UPDATE_CYCLES, 32'd0);
    test_end();
  endtask

  task automatic test_forwarding();
    logic [47:0] frame;
    logic [47:0] expected [$];
    test_begin("frame_forwarding");
    ring_align();
    // hop counting and acknowledged frames
    ring_step(1'b1, make_frame(1'b0, 1'b0, 4'd3, ADDRESS_ID, 32'h1234_5678));
    check_value(ring_out_frame, make_frame(1'b0, 1'b0, 4'd2, ADDRESS_ID, 32'h1234_5678), "frame with hop 3");
    ring_step(1'b1, make_frame(1'b1, 1'b0, 4'd1, ADDRESS_CTRL, 32'h1));
    check_value(ring_out_frame, make_frame(1'b1, 1'b0, 4'd0, ADDRESS_CTRL, 32'h1), "write with hop 1");
    ring_step(1'b1, make_frame(1'b1, 1'b1, 4'd0, ADDRESS_CTRL, 32'h1));
    check_value(ring_out_frame, make_frame(1'b1, 1'b1, 4'd0, ADDRESS_CTRL, 32'h1), "acknowledged write");
    ring_step(1'b1, make_frame(1'b0, 1'b1, 4'd5, ADDRESS_ID, 32'hCAFE_0000));
    check_value(ring_out_frame, make_frame(1'b0, 1'b1, 4'd4, ADDRESS_ID, 32'hCAFE_0000), "acknowledged frame with hop 5");
    ring_step(1'b1, make_frame(1'b0, 1'b0, 4'd15, 10'h3FF, 32'hFFFF_FFFF));
    check_value(ring_out_frame, make_frame(1'b0, 1'b0, 4'd14, 10'h3FF, 32'hFFFF_FFFF), "frame with hop 15");
    expect_read(ADDRESS_CTRL, 32'd0);
    // stream frames back to back with gaps
    ring_in_valid = 1'b0;
    for (int index = 0; index < 200; index++) begin
      bit valid;
      logic [3:0] hop;
      logic ack;
      logic write;
      logic [9:0] address;
      logic [31:0] data;
      valid = ($urandom % 4) != 0;
      hop = 4'($urandom % 3 == 0 ? 0 : $urandom);
      ack = 1'($urandom);
      write = 1'($urandom);
      address = ($urandom % 2 == 0) ? ADDRESS_ID : 10'(10'h040 + ($urandom % 900));
      data = $urandom;
      frame = make_frame(write, ack, hop, address, data);
      if (!valid) begin
        expected.push_back(48'd0);
      end else if (!ack && hop == 4'd0) begin
        expected.push_back(make_frame(write, 1'b1, 4'd0, address, write ? data : (address == ADDRESS_ID ? ID_VALUE : 32'd0)));
      end else if (hop != 4'd0) begin
        expected.push_back(make_frame(write, ack, hop - 4'd1, address, data));
      end else begin
        expected.push_back(frame);
      end
      ring_step(valid, frame);
      check(ring_out_valid === valid, "stream valid not one cycle later");
      if (valid) begin
        check_value(ring_out_frame, expected[index], $sformatf("stream frame %0d", index));
      end
    end
    expect_read(ADDRESS_ID, ID_VALUE);
    test_end();
  endtask

  task automatic test_register_access();
    logic [31:0] data;
    logic [31:0] status_before [12];
    config_t value;
    test_begin("register_access");
    stop_updates();
    // every unmapped address reads 0
    for (int address = 0; address < 1024; address++) begin
      reg_read(10'(address), data);
      if (address == 0) begin
        check_value(data, ID_VALUE, "ID");
      end else if (!(address inside {[1:4], 9, [16:27]})) begin
        check_value(data, 32'd0, $sformatf("unmapped register 0x%03h", address));
      end
    end
    // read back written fields
    repeat (8) begin
      logic [31:0] written;
      written = $urandom;
      reg_write(ADDRESS_CTRL, written);
      expect_read(ADDRESS_CTRL, {31'd0, written[0]});
      written = $urandom;
      reg_write(ADDRESS_NCO_FREQ0, written);
      expect_read(ADDRESS_NCO_FREQ0, {16'd0, written[15:0]});
      written = $urandom;
      reg_write(ADDRESS_NCO_FREQ1, written);
      expect_read(ADDRESS_NCO_FREQ1, {16'd0, written[15:0]});
      written = $urandom;
      reg_write(ADDRESS_LOAD, written);
      expect_read(ADDRESS_LOAD, {16'd0, written[15:0]});
    end
    // ignore writes to read-only and unmapped registers
    read_config(value);
    for (int index = 0; index < 12; index++) begin
      reg_read(10'(ADDRESS_STATE + index), status_before[index]);
    end
    reg_write(ADDRESS_ID, 32'hFFFF_FFFF);
    reg_write(ADDRESS_RING_STATUS, 32'hFFFF_FFFF);
    for (int index = 0; index < 12; index++) begin
      reg_write(10'(ADDRESS_STATE + index), $urandom);
    end
    reg_write(10'h005, 32'hFFFF_FFFF);
    reg_write(10'h00A, 32'hFFFF_FFFF);
    reg_write(10'h01C, 32'hFFFF_FFFF);
    reg_write(10'h101, 32'hFFFF_FFFF);
    reg_write(10'h102, 32'hFFFF_FFFF);
    reg_write(10'h3FF, 32'hFFFF_FFFF);
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_RING_STATUS, 32'd0);
    expect_read(10'h005, 32'd0);
    expect_read(10'h101, 32'd0);
    begin
      config_t after;
      read_config(after);
      check_config(after, value, "configuration registers after ignored writes");
    end
    for (int index = 0; index < 12; index++) begin
      expect_read(10'(ADDRESS_STATE + index), status_before[index]);
    end
    // a COMMIT write with neither bit does nothing
    begin
      config_t earlier;
      logic [31:0] commit_at_before;
      earlier = core_config();
      reg_read(ADDRESS_COMMIT_AT, commit_at_before);
      reg_write(ADDRESS_COMMIT, 32'hFFFF_FFFC);
      expect_read(ADDRESS_RING_STATUS, 32'd0);
      ring_wait(30);
      check_config(core_config(), earlier, "core configuration after an empty COMMIT write");
      expect_read(ADDRESS_COMMIT_AT, commit_at_before);
      expect_read(ADDRESS_COMMIT, 32'd0);
    end
    // put the committed set back in the registers
    write_config(core_config());
    test_end();
  endtask

  task automatic test_commit();
    config_t first;
    config_t second;
    config_t third;
    logic [31:0] data;
    logic [31:0] count;
    test_begin("commit_whole_and_partial");
    stop_updates();
    first = random_config(1'b0);
    write_config(first);
    commit();
    reg_read(ADDRESS_RING_STATUS, data);
    check(data[0] === 1'b1, "RING_STATUS bit 0 low right after a commit");
    settle();
    check_agreement(first, "after a commit");
    reg_read(ADDRESS_UPDATE_COUNT, count);
    expect_read(ADDRESS_COMMIT_AT, count + 32'd1);
    // commit one changed field
    second = first;
    second.freq1 = 16'($urandom);
    reg_write(ADDRESS_NCO_FREQ1, {16'hDEAD, second.freq1});
    commit();
    settle();
    check_agreement(second, "after a partial commit");
    // leave a write uncommitted for a while
    third = second;
    third.load = 16'($urandom);
    reg_write(ADDRESS_LOAD, {16'd0, third.load});
    ring_wait(30);
    check_config(core_config(), second, "core configuration before the commit");
    commit();
    settle();
    check_agreement(third, "after a second partial commit");
    test_end();
  endtask

  task automatic test_held_changes();
    config_t running;
    config_t previous;
    config_t held;
    logic [31:0] data;
    logic [31:0] commit_at;
    int unsigned pulses_before;
    test_begin("changes_held_during_updates");
    stop_updates();
    update_length = 1400;
    running = random_config(1'b1);
    establish(running);
    run_updates = 1'b1;
    for (int phase = 1; phase <= 7; phase++) begin
      held = random_config(1'b1);
      write_config(held);
      // commit in this phase of a running update
      wait (update_phase == 3'(phase) && !update_idle);
      ring_align();
      commit();
      do begin
        reg_read(ADDRESS_STATE, data);
      end while (!data[3] && !update_idle);
      check(!update_idle, $sformatf("update ended before the commit from phase %0d was seen", phase));
      check(data[3] === 1'b1, "commit not shown as held");
      check_config(core_config(), running, "configuration while a commit is held");
      if (phase == 4) begin
        // replace the held set
        held = random_config(1'b1);
        write_config(held);
        commit();
      end
      wait (!change_held);
      ring_align();
      check_config(core_config(), held, "configuration after the held commit");
      previous = running;
      running = held;
      settle();
      reg_read(ADDRESS_COMMIT_AT, commit_at);
      check_value(commit_at, change_point, "COMMIT_AT against the first update of the set");
      while (!update_config.exists(commit_at)) begin
        @(posedge clk);
      end
      check_config(update_config[commit_at], held, "set used by the update at COMMIT_AT");
      if (update_config.exists(commit_at - 32'd1)) begin
        check_config(update_config[commit_at - 32'd1], previous, "set used by the update before COMMIT_AT");
      end
      ring_align();
    end
    // clear during an update
    wait (update_phase == 3'd4 && !update_idle);
    ring_align();
    pulses_before = clear_pulses;
    clear();
    do begin
      reg_read(ADDRESS_STATE, data);
    end while (!data[4] && !update_idle);
    check(!update_idle, "update ended before the clear was seen");
    check(data[4] === 1'b1, "clear not shown as held");
    check(clear_pulses == pulses_before, "clear applied during an update");
    settle();
    check(clear_pulses == pulses_before + 1, "clear did not pulse exactly once");
    expect_read(ADDRESS_CLEAR_AT, clear_point);
    // commit and clear in one write
    held = random_config(1'b1);
    write_config(held);
    wait (update_phase == 3'd2 && !update_idle);
    ring_align();
    pulses_before = clear_pulses;
    reg_write(ADDRESS_COMMIT, 32'h3);
    settle();
    check(clear_pulses == pulses_before + 1, "combined write did not clear once");
    check_value(clear_point, change_point, "update of the clear against that of the commit");
    expect_read(ADDRESS_CLEAR_AT, clear_point);
    expect_read(ADDRESS_COMMIT_AT, change_point);
    check_agreement(held, "after a combined commit and clear");
    stop_updates();
    establish(random_config(1'b0));
    test_end();
  endtask

  task automatic test_status_mapping();
    test_begin("status_mapping");
    stop_updates();
    repeat (4) begin
      logic [2:0] phase;
      logic [31:0] count;
      phase = 3'($urandom);
      count = $urandom;
      idle_phase = phase;
      status_flags = 9'($urandom);
      status_lags = 16'($urandom);
      phase0_band0 = 16'($urandom);
      phase0_band1 = 16'($urandom);
      count_value = count;
      count_preset = 1'b1;
      ring_wait(24);
      expect_read(ADDRESS_STATE, {29'd0, phase});
      expect_read(ADDRESS_FLAGS, {23'd0, status_flags});
      expect_read(ADDRESS_LAGS, {16'd0, status_lags});
      expect_read(ADDRESS_UPDATE_COUNT, count);
      expect_read(ADDRESS_PHASE0, {phase0_band1, phase0_band0});
      // commit and clear at this count
      reg_write(ADDRESS_COMMIT, 32'h3);
      settle();
      expect_read(ADDRESS_COMMIT_AT, count + 32'd1);
      expect_read(ADDRESS_CLEAR_AT, count + 32'd1);
      expect_read(ADDRESS_ACTIVE_LOAD, {16'd0, cfg_load});
      expect_read(ADDRESS_UPDATE_CYCLES, update_cycles);
    end
    idle_phase = 3'd0;
    update_length = 40;
    establish('{enable: 1'b1, freq0: 16'h1111, freq1: 16'h2222, load: 16'h0033});
    run_updates = 1'b1;
    begin
      logic [31:0] first_count;
      first_count = update_count;
      wait (update_count - first_count >= 32'd3);
    end
    stop_updates();
    ring_wait(24);
    expect_read(ADDRESS_UPDATE_CYCLES, 32'd40);
    expect_read(ADDRESS_STATE, 32'd0);
    establish(random_config(1'b0));
    status_flags = 9'd0;
    status_lags = 16'd0;
    test_end();
  endtask

  task automatic test_core_reset_alone();
    config_t committed;
    config_t uncommitted;
    logic [31:0] data;
    test_begin("core_reset_alone_in_traffic");
    update_length = 300;
    committed = random_config(1'b1);
    establish(committed);
    run_updates = 1'b1;
    uncommitted = committed;
    fork
      begin
        #(ring_ps * (5 + $urandom % 20) + $urandom % ring_ps);
        core_reset(reset_ps);
        // look at the core in the first cycle after its reset
        wait (!rst);
        @(negedge clk);
        check_config(core_config(), CONFIG_RESET, "configuration in the first cycle after the core reset");
        check(!change_held && !clear_pulse, "change pending in the first cycle after the core reset");
      end
      begin
        // traffic that never commits
        for (int index = 0; index < 60; index++) begin
          case ($urandom % 4)
            0: begin
              uncommitted.freq1 = 16'($urandom);
              reg_write(ADDRESS_NCO_FREQ1, {16'd0, uncommitted.freq1});
              check(!last_dropped, "frame dropped during a core reset");
            end
            1: expect_read(ADDRESS_NCO_FREQ1, {16'd0, uncommitted.freq1});
            2: expect_read(ADDRESS_LOAD, {16'd0, uncommitted.load});
            default: begin
              reg_read(10'(ADDRESS_STATE + $urandom % 12), data);
              check(!last_dropped, "frame dropped during a core reset");
            end
          endcase
        end
      end
    join
    ring_align();
    expect_read(ADDRESS_NCO_FREQ1, {16'd0, uncommitted.freq1});
    settle();
    check_config(core_config(), committed, "core configuration after its reset");
    expect_read(ADDRESS_COMMIT_AT, 32'd1);
    reg_read(ADDRESS_STATE, data);
    check(data[5] === 1'b0, "core still fresh after the resend");
    stop_updates();
    establish(committed);
    test_end();
  endtask

  task automatic test_commit_during_core_reset();
    config_t value;
    config_t earlier;
    logic [31:0] data;
    int unsigned pulses_before;
    test_begin("commit_and_clear_during_core_reset");
    stop_updates();
    earlier = core_config();
    value = earlier;
    value.freq0 = 16'($urandom);
    pulses_before = clear_pulses;
    fork
      core_reset(4 * reset_ps);
      begin
        wait (rst);
        ring_wait(4);
        reg_write(ADDRESS_NCO_FREQ0, {16'd0, value.freq0});
        reg_write(ADDRESS_COMMIT, 32'h3);
        reg_read(ADDRESS_RING_STATUS, data);
        check(data[0] === 1'b1, "commit not waiting during the core reset");
        ring_wait(3);
        reg_read(ADDRESS_RING_STATUS, data);
        check(data[0] === 1'b1, "commit did not keep waiting during the core reset");
        check_config(core_config(), CONFIG_RESET, "core configuration during its reset");
      end
    join
    settle();
    check_agreement(value, "after a commit during the core reset");
    expect_read(ADDRESS_COMMIT_AT, 32'd1);
    expect_read(ADDRESS_CLEAR_AT, 32'd1);
    check(clear_pulses == pulses_before + 1, "clear written during the core reset did not pulse once");
    test_end();
  endtask

  task automatic test_ring_reset_alone();
    config_t committed;
    config_t after;
    config_t partial;
    logic [31:0] data;
    bit stop_traffic;
    test_begin("ring_reset_alone_in_traffic");
    update_length = 250;
    committed = random_config(1'b1);
    establish(committed);
    run_updates = 1'b1;
    stop_traffic = 1'b0;
    fork
      begin
        #(ring_ps * (5 + $urandom % 20) + $urandom % ring_ps);
        ring_reset(reset_ps);
        stop_traffic = 1'b1;
      end
      begin
        // reads and repeated commits of the same set
        while (!stop_traffic) begin
          case ($urandom % 3)
            0: expect_read(ADDRESS_NCO_FREQ0, {16'd0, committed.freq0});
            1: reg_read(10'(ADDRESS_STATE + $urandom % 12), data);
            default: commit();
          endcase
        end
      end
    join
    wait (!ring_rst);
    ring_align();
    // read in the first cycle after the ring reset
    expect_read(ADDRESS_ACTIVE_FREQ0, 32'd0);
    settle();
    check_agreement(committed, "after the ring reset");
    // a partial write and commit keeps the other fields
    partial = committed;
    partial.load = 16'($urandom);
    reg_write(ADDRESS_LOAD, {16'd0, partial.load});
    commit();
    settle();
    check_agreement(partial, "after a partial commit following the ring reset");
    stop_updates();
    after = random_config(1'b0);
    establish(after);
    test_end();
  endtask

  task automatic test_write_during_reload();
    config_t committed;
    config_t expected;
    logic [31:0] data;
    logic [31:0] commit_at;
    test_begin("write_and_commit_during_reload");
    stop_updates();
    // a reload alone sends nothing to the core, whatever the toggle state
    update_length = 50;
    repeat (4) begin
      logic [31:0] first_count;
      committed = random_config(1'b1);
      establish(committed);
      first_count = update_count;
      run_updates = 1'b1;
      wait (update_count - first_count >= 32'd2);
      stop_updates();
      reg_read(ADDRESS_COMMIT_AT, commit_at);
      ring_reset(reset_ps);
      wait (!ring_rst);
      ring_align();
      do begin
        reg_read(ADDRESS_RING_STATUS, data);
        check(data[0] === 1'b0, "transfer started by a ring reset alone");
      end while (data[1]);
      settle();
      check_agreement(committed, "after a ring reset alone");
      expect_read(ADDRESS_COMMIT_AT, commit_at);
    end
    // write and commit while the reload is outstanding
    committed = random_config(1'b0);
    establish(committed);
    expected = committed;
    expected.freq1 = 16'($urandom);
    ring_reset(reset_ps);
    wait (!ring_rst);
    ring_align();
    reg_write(ADDRESS_NCO_FREQ1, {16'd0, expected.freq1});
    commit();
    reg_read(ADDRESS_RING_STATUS, data);
    check_value(data, 32'h3, "RING_STATUS while a commit waits for the reload");
    settle();
    check_agreement(expected, "after a commit that waited for the reload");
    test_end();
  endtask

  task automatic test_ring_reset_while_held();
    config_t running;
    config_t held;
    logic [31:0] data;
    test_begin("ring_reset_while_a_commit_is_held");
    stop_updates();
    update_length = 3000;
    running = random_config(1'b1);
    establish(running);
    run_updates = 1'b1;
    repeat (3) begin
      held = random_config(1'b1);
      write_config(held);
      wait (update_phase == 3'd2 && !update_idle);
      ring_align();
      commit();
      do begin
        reg_read(ADDRESS_STATE, data);
      end while (!data[3] && !update_idle);
      check(!update_idle && change_held, "commit not held before the ring reset");
      // reset the ring while the core holds the commit
      ring_reset(reset_ps);
      wait (!ring_rst);
      ring_align();
      do begin
        reg_read(ADDRESS_RING_STATUS, data);
      end while (data[1]);
      check(change_held === 1'b1, "update ended before the reload");
      read_config(running);
      check_config(running, held, "ring registers reloaded while a commit is held");
      settle();
      check_agreement(held, "after the held commit took effect");
    end
    stop_updates();
    establish(random_config(1'b0));
    test_end();
  endtask

  task automatic test_status_during_core_reset();
    config_t value;
    logic [31:0] active_freq0;
    logic [31:0] commit_at;
    test_begin("status_kept_during_core_reset");
    stop_updates();
    repeat (8) begin
      value = random_config(1'b0);
      value.freq0 = 16'($urandom | 1);
      establish(value);
      ring_wait($urandom % 8);
      reg_read(ADDRESS_ACTIVE_FREQ0, active_freq0);
      reg_read(ADDRESS_COMMIT_AT, commit_at);
      fork
        core_reset(3 * reset_ps);
        begin
          wait (rst);
          ring_wait(3);
          repeat (6) begin
            expect_read(ADDRESS_ACTIVE_FREQ0, active_freq0);
            expect_read(ADDRESS_COMMIT_AT, commit_at);
          end
        end
      join
      settle();
      check_agreement(value, "after a core reset");
    end
    test_end();
  endtask

  task automatic test_both_resets(bit core_first);
    config_t value;
    logic [31:0] data;
    bit fresh_seen;
    test_begin(core_first ? "both_resets_core_released_first" : "both_resets_ring_released_first");
    stop_updates();
    establish(random_config(1'b1));
    value = CONFIG_RESET;
    value.freq0 = 16'($urandom);
    fresh_seen = 1'b0;
    if (core_first) begin
      both_reset(reset_ps, 0, 2 * reset_ps);
      wait (!ring_rst);
      ring_align();
      // the fresh core reports before the resend arrives
      for (int index = 0; index < 40; index++) begin
        reg_read(ADDRESS_STATE, data);
        fresh_seen |= data[5];
      end
      check(fresh_seen, "fresh core never reported");
      settle();
      check_agreement(CONFIG_RESET, "after both resets");
    end else begin
      fork
        both_reset(reset_ps, 3 * reset_ps, 0);
        begin
          wait (ring_rst);
          wait (!ring_rst);
          ring_align();
          reg_write(ADDRESS_NCO_FREQ0, {16'd0, value.freq0});
          commit();
          check(rst === 1'b1, "core left reset too early for this test");
        end
      join
      settle();
      check_agreement(value, "after a commit while the core was still in reset");
    end
    expect_read(ADDRESS_COMMIT_AT, 32'd1);
    test_end();
  endtask

  // Reset in each cycle of a commit transfer
  // kind 0 resets the core, 1 the ring, 2 both, at the same offset from the
  // edge that takes the COMMIT write.
  task automatic test_reset_sweep(int kind);
    config_t earlier;
    config_t after;
    config_t value;
    config_t partial;
    int unsigned step;
    int unsigned span;
    test_begin(kind == 0 ? "core_reset_in_each_cycle_of_a_commit" : kind == 1 ? "ring_reset_in_each_cycle_of_a_commit" : "both_resets_in_each_cycle_of_a_commit");
    stop_updates();
    span = 8 * ring_ps;
    step = span / sweep_steps;
    for (int unsigned offset = 0; offset < span; offset += step) begin
      earlier = random_config(1'b0);
      establish(earlier);
      after = earlier;
      after.freq0 = 16'($urandom);
      reg_write(ADDRESS_NCO_FREQ0, {16'd0, after.freq0});
      fork
        begin
          #(ring_ps / 2 + offset);
          if (kind == 0) begin
            core_reset(reset_ps);
          end else if (kind == 1) begin
            ring_reset(reset_ps);
          end else begin
            both_reset(reset_ps, 0, 0);
          end
        end
        commit();
      join
      settle();
      if (kind == 0) begin
        check_agreement(after, $sformatf("after a core reset %0d ps into a commit", offset));
      end else if (kind == 1) begin
        value = core_config();
        if (value !== earlier && value !== after) begin
          fail($sformatf("core holds %s after a ring reset %0d ps into a commit", show(value), offset));
        end
        check_agreement(value, $sformatf("after a ring reset %0d ps into a commit", offset));
        partial = value;
        partial.freq1 = 16'($urandom);
        reg_write(ADDRESS_NCO_FREQ1, {16'd0, partial.freq1});
        commit();
        settle();
        check_agreement(partial, "after a partial commit following the ring reset");
      end else begin
        check_agreement(CONFIG_RESET, $sformatf("after both resets %0d ps into a commit", offset));
      end
      if (errors - test_start_errors > 10) begin
        break;
      end
    end
    test_end();
  endtask

  // Random traffic with resets at random times
  // After a ring reset every field must hold a value that was written during
  // the round or reloaded from the core, and reset values are allowed only
  // when both domains were reset.
  task automatic test_soak();
    config_t model;
    config_t ring_value;
    logic [15:0] history [4][$];
    logic [15:0] ring_fields [4];
    logic [15:0] reset_fields [4];
    logic [31:0] data;
    int unsigned kind;
    bit ring_was_reset;
    bit core_was_reset;
    test_begin("random_traffic_and_resets");
    reset_fields = '{16'(CONFIG_RESET.enable), CONFIG_RESET.freq0, CONFIG_RESET.freq1, CONFIG_RESET.load};
    ring_align();
    read_config(model);
    for (int round = 0; round < soak_rounds; round++) begin
      history[0] = '{16'(model.enable)};
      history[1] = '{model.freq0};
      history[2] = '{model.freq1};
      history[3] = '{model.load};
      run_updates = 1'($urandom);
      update_length = 30 + $urandom % 500;
      kind = $urandom % 6;
      ring_was_reset = kind inside {2, 3, 4, 5};
      core_was_reset = kind inside {1, 3, 4, 5};
      $display("  round %0d: reset kind %0d, updates %0d of %0d cycles", round, kind, run_updates, update_length);
      fork
        begin
          #(ring_ps * ($urandom % 40) + $urandom % ring_ps);
          case (kind)
            1: core_reset(reset_ps + ($urandom % 2) * ($urandom % (3 * reset_ps)));
            2: ring_reset(reset_ps + ($urandom % 2) * ($urandom % (3 * reset_ps)));
            3: both_reset(reset_ps, 0, 0);
            4: both_reset(reset_ps, $urandom % (3 * reset_ps), $urandom % (3 * reset_ps));
            5: begin
              core_reset(reset_ps);
              #($urandom % (2 * ring_ps));
              ring_reset(reset_ps);
            end
            default: ;
          endcase
        end
        begin
          ring_align();
          for (int index = 0; index < 30; index++) begin
            case ($urandom % 5)
              0, 1: begin
                int unsigned field;
                logic [15:0] value;
                field = $urandom % 4;
                value = 16'($urandom);
                if (field == 0) begin
                  value = 16'(value[0]);
                end
                reg_write(10'(ADDRESS_CTRL + field), {16'd0, value});
                if (!last_dropped) begin
                  case (field)
                    0: model.enable = value[0];
                    1: model.freq0 = value;
                    2: model.freq1 = value;
                    default: model.load = value;
                  endcase
                  history[field].push_back(value);
                end
                commit();
              end
              2: reg_write(ADDRESS_COMMIT, 32'($urandom % 4));
              default: reg_read(10'($urandom % 32), data);
            endcase
          end
        end
      join
      settle();
      // flush whatever a reset left uncommitted
      commit();
      settle();
      read_config(ring_value);
      check_agreement(ring_value, $sformatf("after soak round %0d", round));
      if (!ring_was_reset) begin
        check_config(ring_value, model, $sformatf("ring registers after soak round %0d without a ring reset", round));
      end else begin
        ring_fields = '{16'(ring_value.enable), ring_value.freq0, ring_value.freq1, ring_value.load};
        for (int field = 0; field < 4; field++) begin
          bit found;
          found = core_was_reset && ring_fields[field] == reset_fields[field];
          foreach (history[field][index]) begin
            found |= history[field][index] == ring_fields[field];
          end
          check(found, $sformatf("field %0d holds 0x%04h after soak round %0d, never written or reloaded", field, ring_fields[field], round));
        end
      end
      model = ring_value;
      if (errors - test_start_errors > 10) begin
        break;
      end
    end
    stop_updates();
    test_end();
  endtask

  // Clocks
  bit clocks_start;

  initial begin
    int unsigned high;
    clk = 1'b0;
    wait (clocks_start);
    forever begin
      high = clk_ps / 2;
      if (jitter_ps != 0) begin
        high = high - jitter_ps + $urandom % (2 * jitter_ps + 1);
      end
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_ps - high);
    end
  end

  initial begin
    int unsigned high;
    ring_clk = 1'b0;
    wait (clocks_start);
    #($urandom % ring_ps);
    forever begin
      high = ring_ps / 2;
      if (jitter_ps != 0) begin
        high = high - jitter_ps + $urandom % (2 * jitter_ps + 1);
      end
      ring_clk = 1'b1;
      #(high);
      ring_clk = 1'b0;
      #(ring_ps - high);
    end
  end

  // Watchdog
  initial begin
    int unsigned limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) begin
      limit_us = 20000;
    end
    repeat (limit_us) #(1000000);
    $display("FAIL watchdog: no end after %0d us", limit_us);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("clk_ps=%d", clk_ps)) begin
      clk_ps = 909;
    end
    if (!$value$plusargs("ring_ps=%d", ring_ps)) begin
      ring_ps = 10000;
    end
    if (!$value$plusargs("soak=%d", soak_rounds)) begin
      soak_rounds = 200;
    end
    if (!$value$plusargs("sweep=%d", sweep_steps)) begin
      sweep_steps = 128;
    end
    if (!$value$plusargs("jitter_ps=%d", jitter_ps)) begin
      jitter_ps = 0;
    end
    // use the shortest reset that the interface allows
    reset_ps = 4 * ring_ps > 8 * clk_ps ? 4 * ring_ps : 8 * clk_ps;
    $display("clk %0d ps, ring_clk %0d ps, reset %0d ps", clk_ps, ring_ps, reset_ps);

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_frame = 48'd0;
    run_updates = 1'b0;
    update_length = 100;
    idle_phase = 3'd0;
    count_preset = 1'b0;
    status_flags = 9'd0;
    status_lags = 16'd0;
    phase0_band0 = 16'd0;
    phase0_band1 = 16'd0;
    clocks_start = 1'b1;

    test_reset_values($urandom % 2 == 0, 2 * reset_ps);
    test_forwarding();
    test_register_access();
    test_commit();
    test_held_changes();
    test_status_mapping();
    test_core_reset_alone();
    test_commit_during_core_reset();
    test_ring_reset_alone();
    test_write_during_reload();
    test_status_during_core_reset();
    test_ring_reset_while_held();
    test_both_resets(1'b1);
    test_both_resets(1'b0);
    test_reset_values(1'b1, reset_ps);
    test_reset_values(1'b0, reset_ps);
    test_reset_sweep(0);
    test_reset_sweep(1);
    test_reset_sweep(2);
    test_soak();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
