// Coefficient stream testbench

`timescale 1ps/1ps

module obs_coef_out_tb;

  localparam int HALF_PERIOD_PS = 500;
  localparam int BEATS = 24;
  localparam int TIMEOUT_CYCLES = 20000;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_PS) clk = ~clk;
  end

  logic          start;
  logic          done;
  logic [1535:0] coef;
  logic          coef_valid;
  logic          coef_ready;
  logic          coef_last;
  logic [63:0]   coef_data;

  obs_coef_out u_coef_out (
    .clk(clk),
    .rst(rst),
    .start(start),
    .done(done),
    .coef(coef),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_last(coef_last),
    .coef_data(coef_data)
  );

  // Coefficients as I and Q parts
  logic [31:0] coef_i [BEATS];
  logic [31:0] coef_q [BEATS];

  int   ready_mode;
  int   ready_percent;
  int   stretch_left;
  logic stretch_high;

  int   accepted;
  int   errors;
  int   cycles;
  int   done_count;
  logic running;
  logic last_accepted;
  logic hold_valid;
  logic [64:0] hold_beat;

  int passed;
  int failed;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at cycle %0d: %s", cycles, message);
    end
  endtask

  // choose this cycle's coef_ready
  function automatic logic next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return ($urandom % 100) < ready_percent;
      default: begin
        if (stretch_left == 0) begin
          stretch_high = ~stretch_high;
          stretch_left = stretch_high ? 1 + ($urandom % 3) : 20 + ($urandom % 200);
        end
        stretch_left--;
        return stretch_high;
      end
    endcase
  endfunction

  // Monitor at the falling edge
  always @(negedge clk) begin
    if (~rst) begin
      if (done) begin
        done_count++;
        if (~running) begin
          fail("done while idle");
        end else if (~last_accepted) begin
          fail("done not in the cycle after the last beat");
        end
        running = 1'b0;
      end
      last_accepted = 1'b0;

      coef_ready = running ? next_ready() : 1'b1;

      if (hold_valid & (~coef_valid | ({coef_last, coef_data} != hold_beat))) begin
        fail("beat changed while stalled");
      end
      if (coef_valid & ~running) begin
        fail("coef_valid while idle");
      end

      if (coef_valid & coef_ready) begin
        if (accepted >= BEATS) begin
          fail("beat beyond 24");
        end else begin
          if (coef_data != {coef_i[accepted], coef_q[accepted]}) begin
            fail($sformatf("beat %0d: got %h, expected %h", accepted, coef_data,
                           {coef_i[accepted], coef_q[accepted]}));
          end
          if (coef_last != (accepted == BEATS - 1)) begin
            fail($sformatf("beat %0d: coef_last %0d", accepted, coef_last));
          end
        end
        accepted++;
        last_accepted = accepted == BEATS;
      end
      hold_valid = coef_valid & ~coef_ready;
      hold_beat = {coef_last, coef_data};

      if (running) begin
        cycles++;
      end
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #(HALF_PERIOD_PS / 5);
  endtask

  task automatic run_case(input string name, input int mode, input int percent);
    int timeout;

    ready_mode = mode;
    ready_percent = percent;
    stretch_left = 0;
    stretch_high = 1'b1;
    for (int n = 0; n < BEATS; n++) begin
      coef_i[n] = $urandom;
      coef_q[n] = $urandom;
      coef[64*n +: 64] = {coef_i[n], coef_q[n]};
    end

    errors = 0;
    cycles = 0;
    done_count = 0;
    accepted = 0;
    last_accepted = 1'b0;

    next_cycle();
    start = 1'b1;
    running = 1'b1;
    next_cycle();
    start = 1'b0;

    timeout = 0;
    while (running & (timeout < TIMEOUT_CYCLES)) begin
      next_cycle();
      timeout++;
    end
    repeat (10) next_cycle();

    if (running) begin
      fail("no done before the timeout");
    end
    if (accepted != BEATS) begin
      fail($sformatf("accepted %0d beats", accepted));
    end
    if ((mode == 0) & (cycles > BEATS + 2)) begin
      fail($sformatf("%0d cycles with coef_ready held high", cycles));
    end
    if (done_count != 1) begin
      fail($sformatf("%0d done pulses", done_count));
    end

    if (errors == 0) begin
      passed++;
      $display("test coef_out %s passed (%0d cycles from start to done)", name, cycles);
    end else begin
      failed++;
      $display("test coef_out %s failed (%0d errors)", name, errors);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    errors = 0;
    cycles = 0;
    running = 1'b0;
    hold_valid = 1'b0;
    start = 1'b0;
    coef = '0;
    coef_ready = 1'b1;

    rst = 1'b1;
    repeat (4) next_cycle();
    rst = 1'b0;

    repeat (10) next_cycle();
    if (errors == 0) begin
      passed++;
      $display("test coef_out idle_after_reset passed");
    end else begin
      failed++;
      $display("test coef_out idle_after_reset failed (%0d errors)", errors);
    end

    run_case("ready_high", 0, 0);
    run_case("ready_random_50", 1, 50);
    run_case("ready_random_10", 1, 10);
    run_case("ready_long_low", 2, 0);
    run_case("ready_random_90", 1, 90);
    run_case("ready_high_again", 0, 0);

    $display("coef_out: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
