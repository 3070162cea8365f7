// Four-state reset testbench

`timescale 1ns/1ps

module obs_xprop_tb;

  localparam logic [31:0] ID_VALUE = 32'h0B5A_0001;
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h008;
  localparam int COEF_BEATS = 24;
  localparam int BAND_SAMPLES = 512;

  // Both resets are held for exactly 4 ring_clk periods, which also covers 8
  // clk periods. The release falls 3 ns before a rising edge of ring_clk.
  localparam real RING_HALF_NS = 5.0;
  localparam real RESET_START_NS = 2.0;
  localparam real RESET_NS = 40.0;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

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

  // Clocks
  // clk alternates 454 ps and 455 ps phases for a 909 ps period.
  initial forever begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  initial forever begin
    #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Settings
  int idle_cycles = 4000;
  int cycle_limit = 80000;
  int unsigned seed = 1;
  bit run_update = 1'b0;

  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0)
      seed = 1;
    if ($test$plusargs("run_update"))
      run_update = 1'b1;
  end

  // Waveform for the listing of unknown variables
  string dump_file;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
    end
  end

  // Edge counters from the release, edge 0 being the first sampled high
  bit released = 1'b0;
  int core_edge = -1;
  int ring_edge = -1;

  always @(posedge clk)
    if (released)
      core_edge <= core_edge + 1;

  always @(posedge ring_clk)
    if (released)
      ring_edge <= ring_edge + 1;

  // Error bookkeeping per check
  // Only the first unknown sample of each signal is printed.
  int control_errors = 0;
  int data_errors = 0;
  int ring_errors = 0;
  int update_errors = 0;
  bit reported[32];

  function automatic void report_first(int signal, string name, string text,
                                       int edge_number, string domain);
    if (!reported[signal]) begin
      reported[signal] = 1'b1;
      $display("  error: %s is %s at %s edge %0d (%0.3f ns)", name, text, domain,
               edge_number, $realtime);
    end
  endfunction

  function automatic void check_control(int signal, string name, logic value,
                                        int edge_number, string domain);
    if ($isunknown(value)) begin
      control_errors++;
      report_first(signal, name, $sformatf("%b", value), edge_number, domain);
    end
  endfunction

  int valid_samples = 0;

  function automatic void check_data(int signal, string name, logic valid,
                                     logic [63:0] value, int edge_number, string domain);
    if (valid === 1'b1)
      valid_samples++;
    if (valid === 1'b1 && $isunknown(value)) begin
      data_errors++;
      report_first(signal, {name, " while valid"}, $sformatf("%h", value), edge_number,
                   domain);
    end
  endfunction

  // Core outputs, sampled between edges from the release on
  always @(negedge clk) begin
    if (released) begin
      check_control(0, "err0_valid", err0_valid, core_edge, "clk");
      check_control(1, "err1_valid", err1_valid, core_edge, "clk");
      check_control(2, "coef_valid", coef_valid, core_edge, "clk");
      check_control(3, "coef_last", coef_last, core_edge, "clk");
      check_control(4, "scan_out", ^scan_out, core_edge, "clk");
      check_data(5, "err0_lin", err0_valid, {err0_lin_i, err0_lin_q}, core_edge, "clk");
      check_data(6, "err0_imd", err0_valid, {err0_imd_i, err0_imd_q}, core_edge, "clk");
      check_data(7, "err1_lin", err1_valid, {err1_lin_i, err1_lin_q}, core_edge, "clk");
      check_data(8, "err1_imd", err1_valid, {err1_imd_i, err1_imd_q}, core_edge, "clk");
      check_data(9, "coef_data", coef_valid, coef_data, core_edge, "clk");
    end
  end

  // Ring outputs
  always @(negedge ring_clk) begin
    if (released) begin
      check_control(10, "ring_out_valid", ring_out_valid, ring_edge, "ring_clk");
      check_data(11, "ring_out_frame", ring_out_valid, 64'(ring_out_frame), ring_edge,
                 "ring_clk");
    end
  end

  // Known stimulus on every core input
  // Both references stay valid so that a capture starts as soon as the core
  // is enabled. The readies stay low through the reset and the idle time, so
  // that a skid buffer valid without a reset is not reloaded. During the
  // update each ready is low one cycle in four to exercise the skid buffers.
  bit sinks_ready = 1'b0;

  function automatic logic [31:0] next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  always @(negedge clk) begin
    logic [31:0] word;
    obs_valid <= 1'b1;
    ref0_valid <= 1'b1;
    ref1_valid <= 1'b1;
    word = next_random();
    {obs_i, obs_q} <= word[23:0];
    word = next_random();
    {ref0_i, ref0_q} <= word;
    word = next_random();
    {ref1_i, ref1_q} <= word;
    word = next_random();
    err0_ready <= sinks_ready & (word[1:0] != 2'd0);
    err1_ready <= sinks_ready & (word[3:2] != 2'd0);
    coef_ready <= sinks_ready & (word[5:4] != 2'd0);
  end

  // Stream beat counters
  int coef_beats = 0;
  int err0_beats = 0;
  int err1_beats = 0;

  always @(posedge clk) begin
    if (released) begin
      if (coef_valid === 1'b1 && coef_ready)
        coef_beats <= coef_beats + 1;
      if (err0_valid === 1'b1 && err0_ready)
        err0_beats <= err0_beats + 1;
      if (err1_valid === 1'b1 && err1_ready)
        err1_beats <= err1_beats + 1;
    end
  end

  // Ring access
  task automatic ring_access(input logic [47:0] frame, output logic returned,
                             output logic [47:0] result);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_valid = 1'b1;
    @(negedge ring_clk);
    returned = ring_out_valid;
    result = ring_out_frame;
    ring_in_valid = 1'b0;
    ring_in_frame = '0;
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] data);
    logic returned;
    logic [47:0] result;
    logic [47:0] expected;
    expected = {1'b1, 1'b1, 4'd0, address, data};
    ring_access({1'b1, 1'b0, 4'd0, address, data}, returned, result);
    if (returned !== 1'b1 || result !== expected) begin
      update_errors++;
      $display("  error: write to %03h returned %b %h, expected %h", address, returned,
               result, expected);
    end
  endtask

  // Pass and fail lines
  int passed = 0;
  int failed = 0;

  function automatic void verdict(string name, bit ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Sequence
  logic returned;
  logic [47:0] result;
  int idle_control_errors;
  int wait_cycles;

  initial begin
    $display("resets low for %0.1f ns from %0.1f ns, seed %0d", RESET_NS, RESET_START_NS,
             seed);

    // apply both resets from an unknown state
    #(RESET_START_NS);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // idle with the core disabled
    repeat (idle_cycles) @(negedge clk);
    idle_control_errors = control_errors;
    $display("idle for %0d clk cycles, %0d unknown control samples", idle_cycles,
             idle_control_errors);
    verdict("controls known after reset", idle_control_errors == 0);

    // read ID over the ring
    ring_access({1'b0, 1'b0, 4'd0, ADDRESS_ID, 32'd0}, returned, result);
    $display("ID read returned valid %b frame %h", returned, result);
    if (returned !== 1'b1 || $isunknown(result))
      ring_errors++;
    else if (result !== {1'b0, 1'b1, 4'd0, ADDRESS_ID, ID_VALUE})
      ring_errors++;
    verdict("ring read of ID", ring_errors == 0);

    // run one update with the core enabled
    if (run_update) begin
      $display("enabling the core at clk edge %0d", core_edge);
      sinks_ready = 1'b1;
      ring_write(ADDRESS_CTRL, 32'd1);
      ring_write(ADDRESS_COMMIT, 32'd1);
      wait_cycles = 0;
      while ((coef_beats < COEF_BEATS || err0_beats < BAND_SAMPLES ||
              err1_beats < BAND_SAMPLES) && wait_cycles < cycle_limit) begin
        @(negedge clk);
        wait_cycles++;
        if (wait_cycles % 10000 == 0)
          $display("  clk edge %0d: %0d coefficient beats, %0d and %0d error beats",
                   core_edge, coef_beats, err0_beats, err1_beats);
      end
      $display("update streamed %0d coefficient beats and %0d and %0d error beats by clk edge %0d",
               coef_beats, err0_beats, err1_beats, core_edge);
      if (coef_beats != COEF_BEATS || err0_beats != BAND_SAMPLES ||
          err1_beats != BAND_SAMPLES)
        update_errors++;
      verdict("one update streamed", update_errors == 0);
      verdict("controls known through the update", control_errors == idle_control_errors);
    end

    $display("%0d data words checked while valid", valid_samples);
    verdict("data known while valid", data_errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
