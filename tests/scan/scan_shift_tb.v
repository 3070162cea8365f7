// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // Design with every functional input at 0
  `include "scan_dut.vh"

  // Each stimulus word is {ring_clk pulse, clk pulse, scan_in}.
  reg [17:0] stimulus [0:65535];
  reg [1023:0] stimulus_path;
  reg [1023:0] capture_path;
  reg [1023:0] state_path;
  integer cycles;
  integer cycle;
  integer capture_file;
  integer state_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_path) ||
        !$value$plusargs("capture=%s", capture_path) || !$value$plusargs("state=%s", state_path)) begin
      $display("error: +cycles, +stimulus, +capture and +state are needed");
      $finish;
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);
    capture_file = $fopen(capture_path, "w");
    state_file = $fopen(state_path, "w");
    if (capture_file == 0 || state_file == 0) begin
      $display("error: cannot open the capture or state file");
      $finish;
    end

    // Shift one bit per cycle, sampling scan_out 1 ns before the rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stimulus[cycle][15:0];
      #4;
      $fdisplay(capture_file, "%b", scan_out);
      #1;
      clk = stimulus[cycle][16];
      ring_clk = stimulus[cycle][17];
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
      if ((cycle + 1) % 256 == 0 || cycle + 1 == cycles) begin
        $display("cycle %0d of %0d", cycle + 1, cycles);
        $fflush;
      end
    end

    // Record what every listed flop holds after the last edge
    #1;
    `include "scan_state.vh"
    $fclose(capture_file);
    $fclose(state_file);
    $display("shift done");
    $finish;
  end

endmodule
