// Skid buffer testbench

`timescale 1ps/1ps

module obs_skid_tb;

  localparam int HALF_PERIOD_PS = 500;
  localparam int WIDTH = 16;
  localparam int BEATS = 3000;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_PS) clk = ~clk;
  end

  logic             in_valid;
  logic             in_ready;
  logic             in_ready_next;
  logic [WIDTH-1:0] in_data;
  logic             out_valid;
  logic             out_ready;
  logic [WIDTH-1:0] out_data;

  obs_skid #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_ready_next(in_ready_next),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

  int   valid_percent;
  int   ready_percent;
  int   sent;
  int   received;
  int   errors;
  int   cycles;
  logic active;
  logic in_transfer;
  logic hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             predicted;
  logic             ready_predicted;

  int passed;
  int failed;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at cycle %0d: %s", cycles, message);
    end
  endtask

  // Drive and check at the falling edge
  always @(negedge clk) begin
    logic             ready_before;
    logic             valid_before;
    logic [WIDTH-1:0] data_before;

    if (~rst & active) begin
      cycles++;

      // compare in_ready with the value announced a cycle earlier
      if (predicted & (in_ready != ready_predicted)) begin
        fail("in_ready differs from the in_ready_next of the cycle before");
      end

      // advance the source after an accepted beat
      if (in_transfer) begin
        sent++;
      end
      if (~in_valid | in_transfer) begin
        in_valid = (sent < BEATS) & (($urandom % 100) < valid_percent);
        in_data = WIDTH'(sent);
      end
      in_transfer = in_valid & in_ready;

      out_ready = ($urandom % 100) < ready_percent;

      // toggle out_ready inside the cycle, nothing may follow it
      #1;
      ready_before = in_ready;
      valid_before = out_valid;
      data_before = out_data;
      out_ready = ~out_ready;
      #1;
      if ((in_ready != ready_before) | (out_valid != valid_before) | (out_data != data_before)) begin
        fail("output or in_ready follows out_ready in the same cycle");
      end
      out_ready = ~out_ready;
      #1;

      if (hold_valid & (~out_valid | (out_data != hold_data))) begin
        fail("output changed while stalled");
      end
      if (out_valid & out_ready) begin
        if (out_data != WIDTH'(received)) begin
          fail($sformatf("got %0d, expected %0d", out_data, received));
        end
        received++;
      end
      hold_valid = out_valid & ~out_ready;
      hold_data = out_data;
      predicted = 1'b1;
      ready_predicted = in_ready_next;
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #(HALF_PERIOD_PS / 5);
  endtask

  task automatic run_case(input string name, input int valid_chance, input int ready_chance);
    int timeout;

    valid_percent = valid_chance;
    ready_percent = ready_chance;
    sent = 0;
    received = 0;
    errors = 0;
    cycles = 0;
    in_transfer = 1'b0;
    hold_valid = 1'b0;
    predicted = 1'b0;
    in_valid = 1'b0;

    rst = 1'b1;
    repeat (2) next_cycle();
    rst = 1'b0;
    active = 1'b1;

    timeout = 0;
    while ((received < BEATS) & (timeout < 50 * BEATS)) begin
      next_cycle();
      timeout++;
    end
    active = 1'b0;
    in_valid = 1'b0;

    if (received != BEATS) begin
      fail($sformatf("received %0d of %0d beats", received, BEATS));
    end
    if ((valid_chance == 100) & (ready_chance == 100) & (cycles > BEATS + 2)) begin
      fail($sformatf("%0d cycles for %0d beats at full rate", cycles, BEATS));
    end

    if (errors == 0) begin
      passed++;
      $display("test skid %s passed (%0d beats in %0d cycles)", name, received, cycles);
    end else begin
      failed++;
      $display("test skid %s failed (%0d errors)", name, errors);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    active = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;

    run_case("full_rate", 100, 100);
    run_case("random_50_50", 50, 50);
    run_case("slow_sink", 100, 30);
    run_case("slow_source", 30, 100);
    run_case("bursty_sink", 90, 10);
    run_case("random_80_80", 80, 80);

    $display("skid: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
