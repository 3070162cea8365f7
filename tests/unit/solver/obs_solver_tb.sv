// Solver unit testbench

module obs_solver_tb;

  localparam int CASE_WORDS = 26;
  localparam int BUDGET = 6000;
  localparam int MAX_CASES = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Solver
  logic          start;
  logic          done;
  logic [15:0]   load;
  logic [1535:0] coef;
  logic          pivot0;
  logic          pivot1;
  logic          accumulator_ce;
  logic          accumulator_we;
  logic [7:0]    accumulator_addr;
  logic [127:0]  accumulator_wdata;
  logic [127:0]  accumulator_rdata;
  logic          working_ce;
  logic          working_we;
  logic [6:0]    working_addr;
  logic [63:0]   working_wdata;
  logic [63:0]   working_rdata;
  logic          sol_valid;
  logic          sol_first;
  logic          sol_last;
  logic [31:0]   sol_a;
  logic [31:0]   sol_b;
  logic [35:0]   sol_init_i;
  logic [35:0]   sol_init_q;
  logic          sol_result_valid;
  logic [35:0]   sol_result_i;
  logic [35:0]   sol_result_q;

  obs_solver dut (.*);

  ram_model #(.ADDR_BITS(8), .DATA_BITS(128)) accumulator (
    .clk(clk),
    .ce(accumulator_ce),
    .we(accumulator_we),
    .addr(accumulator_addr),
    .wdata(accumulator_wdata),
    .rdata(accumulator_rdata)
  );

  ram_model #(.ADDR_BITS(7), .DATA_BITS(64)) working (
    .clk(clk),
    .ce(working_ce),
    .we(working_we),
    .addr(working_addr),
    .wdata(working_wdata),
    .rdata(working_rdata)
  );

  int latency;
  int lane_errors;
  int lane_dots;

  lane_model lane (
    .clk(clk),
    .rst(rst),
    .latency(latency),
    .sol_valid(sol_valid),
    .sol_first(sol_first),
    .sol_last(sol_last),
    .sol_a(sol_a),
    .sol_b(sol_b),
    .sol_init_i(sol_init_i),
    .sol_init_q(sol_init_q),
    .sol_result_valid(sol_result_valid),
    .sol_result_i(sol_result_i),
    .sol_result_q(sol_result_q),
    .errors(lane_errors),
    .dots(lane_dots)
  );

  // Vectors
  logic [127:0] sums [MAX_CASES * 256];
  logic [63:0]  expected [MAX_CASES * CASE_WORDS];
  string        names [MAX_CASES];

  // Check that every request is zero while idle
  logic busy;
  int   idle_errors = 0;

  always @(posedge clk) begin
    if (~rst & ~busy) begin
      if (accumulator_ce | accumulator_we | (accumulator_addr != 0) | (accumulator_wdata != 0)
          | working_ce | working_we | (working_addr != 0) | (working_wdata != 0) | sol_valid) begin
        $display("idle: request output not zero");
        idle_errors++;
      end
    end
    if (accumulator_ce & accumulator_we) begin
      $display("accumulator written");
      idle_errors++;
    end
  end

  int passed = 0;
  int failed = 0;
  int worst = 0;

  task automatic run_case(input int index);
    int cycles;
    int mismatches;
    int errors_before;
    logic [63:0] want;
    logic [63:0] got;
    logic [1:0]  flags;

    // Load the band sums and fill the working rows with noise
    for (int row = 0; row < 256; row++) begin
      accumulator.mem[row] = sums[index * 256 + row];
    end
    for (int row = 0; row < 128; row++) begin
      working.mem[row] = {$urandom, $urandom};
    end
    load = expected[index * CASE_WORDS][15:0];
    flags = expected[index * CASE_WORDS + 1][1:0];

    mismatches = 0;
    errors_before = lane_errors + idle_errors;

    // Wait a random idle gap, then start
    repeat ($urandom_range(1, 5)) @(posedge clk);

    @(negedge clk);
    start = 1'b1;
    busy = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < 4 * BUDGET) begin
      @(negedge clk);
      cycles++;
    end
    busy = 1'b0;

    // Check the coefficients, flags, budget and protocol
    @(negedge clk);
    if (done) begin
      $display("%s: done twice", names[index]);
      mismatches++;
    end
    if (cycles >= 4 * BUDGET) begin
      $display("%s: no done", names[index]);
      mismatches++;
    end
    for (int n = 0; n < 24; n++) begin
      want = expected[index * CASE_WORDS + 2 + n];
      got = coef[64 * n +: 64];
      if (got !== want) begin
        if (mismatches < 6) begin
          $display("%s: coef %0d is %h, expected %h", names[index], n, got, want);
        end
        mismatches++;
      end
    end
    if ({pivot1, pivot0} !== flags) begin
      $display("%s: pivot flags %b, expected %b", names[index], {pivot1, pivot0}, flags);
      mismatches++;
    end
    if (cycles > BUDGET) begin
      $display("%s: %0d cycles, over the budget of %0d", names[index], cycles, BUDGET);
      mismatches++;
    end
    if (lane_errors + idle_errors != errors_before) begin
      $display("%s: protocol errors", names[index]);
      mismatches++;
    end
    if (cycles > worst) begin
      worst = cycles;
    end

    if (mismatches == 0) begin
      $display("PASS %s (%0d cycles, pivots %b)", names[index], cycles, flags);
      passed++;
    end else begin
      $display("FAIL %s (%0d cycles)", names[index], cycles);
      failed++;
    end
  endtask

  // Start a solve and reset the core some cycles into it
  task automatic interrupt_case(input int index, input int cycles);
    for (int row = 0; row < 256; row++) begin
      accumulator.mem[row] = sums[index * 256 + row];
    end
    load = expected[index * CASE_WORDS][15:0];
    @(negedge clk);
    start = 1'b1;
    busy = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (cycles) @(negedge clk);
    $display("reset %0d cycles into %s", cycles, names[index]);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    busy = 1'b0;
  endtask

  initial begin
    string directory;
    int    count;
    int    file;

    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 3;
    end
    $readmemh({directory, "/sums.hex"}, sums);
    $readmemh({directory, "/expected.hex"}, expected);
    file = $fopen({directory, "/names.txt"}, "r");
    count = 0;
    while (count < MAX_CASES && $fscanf(file, "%s\n", names[count]) == 1) begin
      count++;
    end
    $fclose(file);
    $display("lane latency %0d, %0d cases", latency, count);

    start = 1'b0;
    busy = 1'b0;
    load = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int index = 0; index < count; index++) begin
      run_case(index);
    end

    // Reset in the middle of a solve, then solve again
    for (int trial = 0; trial < 3; trial++) begin
      interrupt_case(trial, 100 + trial * 1500);
      run_case(trial);
    end

    $display("longest solve %0d cycles of %0d", worst, BUDGET);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
