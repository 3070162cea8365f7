// MAC engine testbench

`timescale 1ns / 1ps

module tb_mac_engine;
  import obs_pkg::*;

  localparam int LANE_LATENCY = 4;
  localparam int TIMEOUT = 100000;
  localparam int SUM_ROWS = 2 * ENTRIES;
  localparam int BEATS = 1024;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Engine ports
  logic         start_align = 1'b0;
  logic         align_done;
  logic         start_accumulate = 1'b0;
  logic         accumulate_done;
  logic         clear = 1'b0;
  logic [3:0]   measured_lag0;
  logic [3:0]   measured_lag1;
  logic [3:0]   locked_lag0;
  logic [3:0]   locked_lag1;
  logic         empty0;
  logic         empty1;
  logic         sat0;
  logic         sat1;
  logic         sol_valid = 1'b0;
  logic         sol_first = 1'b0;
  logic         sol_last = 1'b0;
  logic [31:0]  sol_a = '0;
  logic [31:0]  sol_b = '0;
  logic [35:0]  sol_init_i = '0;
  logic [35:0]  sol_init_q = '0;
  logic         sol_result_valid;
  logic [35:0]  sol_result_i;
  logic [35:0]  sol_result_q;

  logic         reference_ce;
  logic         reference_we;
  logic [7:0]   reference_addr;
  logic [127:0] reference_wdata;
  logic [127:0] reference_rdata;
  logic         product_self_ce;
  logic         product_self_we;
  logic [7:0]   product_self_addr;
  logic [127:0] product_self_wdata;
  logic [127:0] product_self_rdata;
  logic         product_cross_ce;
  logic         product_cross_we;
  logic [7:0]   product_cross_addr;
  logic [127:0] product_cross_wdata;
  logic [127:0] product_cross_rdata;
  logic         band_store_ce;
  logic         band_store_we;
  logic [7:0]   band_store_addr;
  logic [127:0] band_store_wdata;
  logic [127:0] band_store_rdata;
  logic         accumulator_ce;
  logic         accumulator_we;
  logic [7:0]   accumulator_addr;
  logic [127:0] accumulator_wdata;
  logic [127:0] accumulator_rdata;

  obs_mac_engine u_engine (.*);

  obs_sram_256x128 u_reference (
    .clk(clk),
    .ce(reference_ce),
    .we(reference_we),
    .addr(reference_addr),
    .wdata(reference_wdata),
    .rdata(reference_rdata)
  );

  obs_sram_256x128 u_product_self (
    .clk(clk),
    .ce(product_self_ce),
    .we(product_self_we),
    .addr(product_self_addr),
    .wdata(product_self_wdata),
    .rdata(product_self_rdata)
  );

  obs_sram_256x128 u_product_cross (
    .clk(clk),
    .ce(product_cross_ce),
    .we(product_cross_we),
    .addr(product_cross_addr),
    .wdata(product_cross_wdata),
    .rdata(product_cross_rdata)
  );

  obs_sram_256x128 u_band_store (
    .clk(clk),
    .ce(band_store_ce),
    .we(band_store_we),
    .addr(band_store_addr),
    .wdata(band_store_wdata),
    .rdata(band_store_rdata)
  );

  obs_sram_256x128 u_accumulator (
    .clk(clk),
    .ce(accumulator_ce),
    .we(accumulator_we),
    .addr(accumulator_addr),
    .wdata(accumulator_wdata),
    .rdata(accumulator_rdata)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // Cycle count
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Protocol monitors
  int  idle_request_errors = 0;
  int  write_errors = 0;
  int  empty_read_errors = 0;
  int  done_errors = 0;
  int  stray_results = 0;
  bit  align_done_last = 1'b0;
  bit  accumulate_done_last = 1'b0;
  bit  solver_active = 1'b0;
  bit  idle = 1'b1;

  logic any_request;

  assign any_request = (|{reference_ce, reference_we, reference_addr, reference_wdata})
                     | (|{product_self_ce, product_self_we, product_self_addr, product_self_wdata})
                     | (|{product_cross_ce, product_cross_we, product_cross_addr, product_cross_wdata})
                     | (|{band_store_ce, band_store_we, band_store_addr, band_store_wdata})
                     | (|{accumulator_ce, accumulator_we, accumulator_addr, accumulator_wdata});

  always @(posedge clk) begin
    if (!rst) begin
      if ((idle || align_done || accumulate_done) && any_request) begin
        idle_request_errors++;
      end
      if (reference_we || product_self_we || product_cross_we || band_store_we) begin
        write_errors++;
      end
      if (accumulator_ce && !accumulator_we) begin
        if ((accumulator_addr < 8'(ENTRIES)) ? empty0 : empty1) begin
          empty_read_errors++;
        end
      end
      if ((align_done && align_done_last) || (accumulate_done && accumulate_done_last)) begin
        done_errors++;
      end
      if (sol_result_valid && !solver_active) begin
        stray_results++;
      end
    end
    align_done_last <= align_done;
    accumulate_done_last <= accumulate_done;
    if (rst || align_done || accumulate_done) begin
      idle <= 1'b1;
    end else if (start_align || start_accumulate) begin
      idle <= 1'b0;
    end
  end

  // Memory images
  logic [127:0] image [0:1023];
  string        out_dir;

  task automatic load_memories(input int index);
    $readmemh($sformatf("%s/%0d_memories.hex", out_dir, index), image);
    for (int row = 0; row < 256; row++) begin
      u_reference.u_macro.mem[row] = image[row];
      u_product_self.u_macro.mem[row] = image[256 + row];
      u_product_cross.u_macro.mem[row] = image[512 + row];
      u_band_store.u_macro.mem[row] = image[768 + row];
    end
  endtask

  task automatic poke_accumulator(input int index);
    $readmemh($sformatf("%s/%0d_poke.hex", out_dir, index), image, 0, 255);
    for (int row = 0; row < 256; row++) begin
      u_accumulator.u_macro.mem[row] = image[row];
    end
  endtask

  // Engine runs
  task automatic hold_reset();
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic pulse_clear();
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
  endtask

  task automatic run(input bit accumulate, output longint cycles, output bit ok);
    longint begin_cycle;
    int wait_cycles;

    @(negedge clk);
    if (accumulate) begin
      start_accumulate = 1'b1;
    end else begin
      start_align = 1'b1;
    end
    begin_cycle = cycle;
    @(negedge clk);
    start_accumulate = 1'b0;
    start_align = 1'b0;
    wait_cycles = 0;
    ok = 1'b0;
    while (wait_cycles < TIMEOUT) begin
      if (accumulate ? accumulate_done : align_done) begin
        ok = 1'b1;
        break;
      end
      @(negedge clk);
      wait_cycles++;
    end
    cycles = cycle - begin_cycle;
    @(negedge clk);
  endtask

  longint align_cycles = 0;
  longint accumulate_cycles = 0;

  task automatic align_step();
    bit ok;

    run(1'b0, align_cycles, ok);
    $display("  align: %0d cycles", align_cycles);
    if (!ok) begin
      report("align_done", 1'b0, "timeout");
    end
  endtask

  task automatic accumulate_step();
    bit ok;

    run(1'b1, accumulate_cycles, ok);
    $display("  accumulate: %0d cycles", accumulate_cycles);
    if (!ok) begin
      report("accumulate_done", 1'b0, "timeout");
    end
  endtask

  task automatic abort_step(input int cycles);
    @(negedge clk);
    start_accumulate = 1'b1;
    @(negedge clk);
    start_accumulate = 1'b0;
    repeat (cycles) @(negedge clk);
    $display("  reset after %0d accumulation cycles", cycles);
    hold_reset();
  endtask

  // State and sums against the model
  task automatic check_step(input int index, input string label);
    int handle;
    int count;
    logic [3:0] expect_flags [8];
    logic [3:0] actual_flags [8];
    logic valid;
    logic [127:0] expect_row;
    int row_errors;
    int first_bad;
    bit flags_match;
    string detail;

    handle = $fopen($sformatf("%s/%0d_expect.hex", out_dir, index), "r");
    for (int item = 0; item < 8; item++) begin
      count = $fscanf(handle, "%h", expect_flags[item]);
    end
    actual_flags[0] = measured_lag0;
    actual_flags[1] = measured_lag1;
    actual_flags[2] = locked_lag0;
    actual_flags[3] = locked_lag1;
    actual_flags[4] = {3'd0, empty0};
    actual_flags[5] = {3'd0, empty1};
    actual_flags[6] = {3'd0, sat0};
    actual_flags[7] = {3'd0, sat1};
    detail = $sformatf("lags %0d %0d locked %0d %0d empty %0d %0d sat %0d %0d",
                       actual_flags[0], actual_flags[1], actual_flags[2], actual_flags[3],
                       actual_flags[4], actual_flags[5], actual_flags[6], actual_flags[7]);
    flags_match = 1'b1;
    for (int item = 0; item < 8; item++) begin
      if (actual_flags[item] !== expect_flags[item]) begin
        flags_match = 1'b0;
      end
    end
    report({label, "_state"}, flags_match,
           flags_match ? detail
           : $sformatf("%s, expected lags %0d %0d locked %0d %0d empty %0d %0d sat %0d %0d", detail,
                       expect_flags[0], expect_flags[1], expect_flags[2], expect_flags[3],
                       expect_flags[4], expect_flags[5], expect_flags[6], expect_flags[7]));

    row_errors = 0;
    first_bad = -1;
    count = 0;
    for (int row = 0; row < SUM_ROWS; row++) begin
      void'($fscanf(handle, "%h %h", valid, expect_row));
      if (valid) begin
        count++;
        if (u_accumulator.u_macro.mem[row] !== expect_row) begin
          if (first_bad < 0) begin
            first_bad = row;
            $display("  row %0d: %h, expected %h", row, u_accumulator.u_macro.mem[row], expect_row);
          end
          row_errors++;
        end
      end
    end
    $fclose(handle);
    if (count > 0) begin
      report({label, "_sums"}, row_errors == 0,
             $sformatf("%0d of %0d rows differ, first %0d", row_errors, count, first_bad));
    end
  endtask

  // Solver lane port
  logic [35:0] result_i_queue [$];
  logic [35:0] result_q_queue [$];
  longint      last_beat_queue [$];
  int          solver_errors = 0;
  int          solver_results = 0;

  always @(posedge clk) begin
    if (!rst && solver_active) begin
      if (sol_valid && sol_last) begin
        last_beat_queue.push_back(cycle);
      end
      if (sol_result_valid) begin
        solver_results++;
        if (result_i_queue.size() == 0 || last_beat_queue.size() == 0) begin
          solver_errors++;
        end else begin
          if (sol_result_i !== result_i_queue[0] || sol_result_q !== result_q_queue[0]) begin
            solver_errors++;
            $display("  result %0d: %h %h, expected %h %h", solver_results, sol_result_i,
                     sol_result_q, result_i_queue[0], result_q_queue[0]);
          end
          if (cycle - last_beat_queue[0] != LANE_LATENCY) begin
            solver_errors++;
            $display("  result %0d: latency %0d", solver_results, cycle - last_beat_queue[0]);
          end
          void'(result_i_queue.pop_front());
          void'(result_q_queue.pop_front());
          void'(last_beat_queue.pop_front());
        end
      end
    end
  end

  task automatic solver_step(input int index, input string label);
    int handle;
    int beats;
    int results;
    logic [35:0] result_i;
    logic [35:0] result_q;
    logic [2:0]  beat_flags [0:BEATS-1];
    logic [31:0] beat_a [0:BEATS-1];
    logic [31:0] beat_b [0:BEATS-1];
    logic [35:0] beat_init_i [0:BEATS-1];
    logic [35:0] beat_init_q [0:BEATS-1];

    // Read beats and expected results
    handle = $fopen($sformatf("%s/%0d_solver.hex", out_dir, index), "r");
    void'($fscanf(handle, "%h %h", beats, results));
    for (int beat = 0; beat < beats; beat++) begin
      logic valid;
      logic first;
      logic last;
      logic [31:0] a;
      logic [31:0] b;
      logic [35:0] init_i;
      logic [35:0] init_q;

      void'($fscanf(handle, "%h %h %h %h %h %h %h", valid, first, last, a, b, init_i, init_q));
      beat_flags[beat] = {valid, first, last};
      beat_a[beat] = a;
      beat_b[beat] = b;
      beat_init_i[beat] = init_i;
      beat_init_q[beat] = init_q;
    end
    result_i_queue.delete();
    result_q_queue.delete();
    last_beat_queue.delete();
    for (int result = 0; result < results; result++) begin
      void'($fscanf(handle, "%h %h", result_i, result_q));
      result_i_queue.push_back(result_i);
      result_q_queue.push_back(result_q);
    end
    $fclose(handle);

    // Drive one beat a cycle
    solver_errors = 0;
    solver_results = 0;
    solver_active = 1'b1;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      sol_valid = beat_flags[beat][2];
      sol_first = beat_flags[beat][1];
      sol_last = beat_flags[beat][0];
      sol_a = beat_a[beat];
      sol_b = beat_b[beat];
      sol_init_i = beat_init_i[beat];
      sol_init_q = beat_init_q[beat];
    end
    @(negedge clk);
    sol_valid = 1'b0;
    sol_first = 1'b0;
    sol_last = 1'b0;
    repeat (LANE_LATENCY + 4) @(negedge clk);
    solver_active = 1'b0;
    report(label, solver_errors == 0 && solver_results == results,
           $sformatf("%0d of %0d results, %0d errors", solver_results, results, solver_errors));
  endtask

  // Step list written by gen_vectors.py
  initial begin
    int handle;
    int code;
    int argument;
    string label;

    if (!$value$plusargs("out=%s", out_dir)) begin
      out_dir = ".";
    end
    handle = $fopen({out_dir, "/steps.txt"}, "r");
    if (handle == 0) begin
      $display("cannot open %s/steps.txt", out_dir);
      $finish;
    end
    hold_reset();
    while ($fscanf(handle, "%d %d %s", code, argument, label) == 3) begin
      case (code)
        1: begin
          $display("step: reset");
          hold_reset();
        end
        2: begin
          $display("step: clear");
          pulse_clear();
        end
        3: begin
          $display("step: load memories %0d", argument);
          load_memories(argument);
        end
        4: begin
          $display("step: preload accumulator %0d", argument);
          poke_accumulator(argument);
        end
        5: begin
          $display("step: align");
          align_step();
        end
        6: begin
          $display("step: accumulate");
          accumulate_step();
        end
        7: begin
          $display("step: check %s", label);
          @(negedge clk);
          check_step(argument, label);
        end
        8: begin
          $display("step: accumulate and reset");
          abort_step(argument);
        end
        9: begin
          $display("step: solver %s", label);
          solver_step(argument, label);
        end
        default: begin
          report("steps", 1'b0, $sformatf("unknown code %0d", code));
        end
      endcase
    end
    $fclose(handle);

    report("idle_requests_zero", idle_request_errors == 0,
           $sformatf("%0d cycles with a request while idle", idle_request_errors));
    report("read_only_srams", write_errors == 0,
           $sformatf("%0d writes", write_errors));
    report("no_read_while_empty", empty_read_errors == 0,
           $sformatf("%0d reads", empty_read_errors));
    report("done_pulses", done_errors == 0,
           $sformatf("%0d long pulses", done_errors));
    report("no_stray_results", stray_results == 0,
           $sformatf("%0d results outside solver runs", stray_results));
    $display("FIGURE align_cycles %0d", align_cycles);
    $display("FIGURE accumulate_cycles %0d", accumulate_cycles);
    $display("simulation: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
