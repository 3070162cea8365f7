// Separation testbench

`timescale 1ps/1ps

module obs_separation_tb;

  localparam int HALF_PERIOD_PS = 500;
  localparam int BAND_SAMPLES = 512;
  localparam int RAM_ROWS = 256;
  localparam int TIMEOUT_CYCLES = 400000;

  // Eight steps a sample, and the fill and drain of both bands
  localparam int FULL_RATE_CYCLES = 8 * 2 * BAND_SAMPLES + 16;

  // Clock and reset
  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_PS) clk = ~clk;
  end

  // Unit under test
  logic          start;
  logic          done;
  logic [1535:0] coef;
  logic [3:0]    locked_lag0;
  logic [3:0]    locked_lag1;

  logic          reference_ce;
  logic          reference_we;
  logic [7:0]    reference_addr;
  logic [127:0]  reference_wdata;
  logic [127:0]  reference_rdata;
  logic          product_cross_ce;
  logic          product_cross_we;
  logic [7:0]    product_cross_addr;
  logic [127:0]  product_cross_wdata;
  logic [127:0]  product_cross_rdata;
  logic          band_store_ce;
  logic          band_store_we;
  logic [7:0]    band_store_addr;
  logic [127:0]  band_store_wdata;
  logic [127:0]  band_store_rdata;

  logic          err_valid [2];
  logic          err_ready [2];
  logic [127:0]  err_data [2];

  obs_separation u_separation (
    .clk(clk),
    .rst(rst),
    .start(start),
    .done(done),
    .coef(coef),
    .locked_lag0(locked_lag0),
    .locked_lag1(locked_lag1),
    .reference_ce(reference_ce),
    .reference_we(reference_we),
    .reference_addr(reference_addr),
    .reference_wdata(reference_wdata),
    .reference_rdata(reference_rdata),
    .product_cross_ce(product_cross_ce),
    .product_cross_we(product_cross_we),
    .product_cross_addr(product_cross_addr),
    .product_cross_wdata(product_cross_wdata),
    .product_cross_rdata(product_cross_rdata),
    .band_store_ce(band_store_ce),
    .band_store_we(band_store_we),
    .band_store_addr(band_store_addr),
    .band_store_wdata(band_store_wdata),
    .band_store_rdata(band_store_rdata),
    .err0_valid(err_valid[0]),
    .err0_ready(err_ready[0]),
    .err0_lin_i(err_data[0][127:96]),
    .err0_lin_q(err_data[0][95:64]),
    .err0_imd_i(err_data[0][63:32]),
    .err0_imd_q(err_data[0][31:0]),
    .err1_valid(err_valid[1]),
    .err1_ready(err_ready[1]),
    .err1_lin_i(err_data[1][127:96]),
    .err1_lin_q(err_data[1][95:64]),
    .err1_imd_i(err_data[1][63:32]),
    .err1_imd_q(err_data[1][31:0])
  );

  // SRAMs, loaded by the testbench between runs
  logic         load_active;
  logic [7:0]   load_addr;
  logic [127:0] load_reference;
  logic [127:0] load_cross;
  logic [127:0] load_band;

  obs_sram_256x128 u_reference (
    .clk(clk),
    .ce(load_active | reference_ce),
    .we(load_active | reference_we),
    .addr(load_active ? load_addr : reference_addr),
    .wdata(load_active ? load_reference : reference_wdata),
    .rdata(reference_rdata)
  );

  obs_sram_256x128 u_product_cross (
    .clk(clk),
    .ce(load_active | product_cross_ce),
    .we(load_active | product_cross_we),
    .addr(load_active ? load_addr : product_cross_addr),
    .wdata(load_active ? load_cross : product_cross_wdata),
    .rdata(product_cross_rdata)
  );

  obs_sram_256x128 u_band_store (
    .clk(clk),
    .ce(load_active | band_store_ce),
    .we(load_active | band_store_we),
    .addr(load_active ? load_addr : band_store_addr),
    .wdata(load_active ? load_band : band_store_wdata),
    .rdata(band_store_rdata)
  );

  // Case data
  logic [127:0] ram_image [3*RAM_ROWS];
  logic [63:0]  coef_image [24];
  logic [127:0] expected [2*BAND_SAMPLES];

  int ready_mode [2];
  int ready_a [2];
  int ready_b [2];
  int ready_c [2];
  int stretch_left [2];
  logic stretch_high [2];

  // Results of the running case
  int  accepted [2];
  int  errors;
  int  cycles;
  int  done_count;
  logic running;
  logic last_accepted;
  logic hold_valid [2];
  logic [127:0] hold_data [2];
  int  first_err1_count;

  int  passed;
  int  failed;
  string vector_dir;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at cycle %0d: %s", cycles, message);
    end
  endtask

  // choose this cycle's ready for one stream
  function automatic logic next_ready(input int stream);
    case (ready_mode[stream])
      0: return 1'b1;
      1: return ($urandom % 100) < ready_a[stream];
      default: begin
        if (stretch_left[stream] == 0) begin
          stretch_high[stream] = ~stretch_high[stream];
          if (stretch_high[stream]) begin
            stretch_left[stream] = 1 + ($urandom % ready_c[stream]);
          end else begin
            stretch_left[stream] = ready_a[stream] + ($urandom % (ready_b[stream] - ready_a[stream] + 1));
          end
        end
        stretch_left[stream]--;
        return stretch_high[stream];
      end
    endcase
  endfunction

  // check the SRAM requests against the idle rule
  task automatic check_requests();
    if (reference_we | product_cross_we | band_store_we) begin
      fail("SRAM write requested");
    end
    if ((reference_wdata != '0) | (product_cross_wdata != '0) | (band_store_wdata != '0)) begin
      fail("SRAM write data not zero");
    end
    if (~reference_ce & (reference_addr != '0)) begin
      fail("reference address not zero without a read");
    end
    if (~product_cross_ce & (product_cross_addr != '0)) begin
      fail("product cross address not zero without a read");
    end
    if (~band_store_ce & (band_store_addr != '0)) begin
      fail("band store address not zero without a read");
    end
    if (~running & (reference_ce | product_cross_ce | band_store_ce)) begin
      fail("SRAM read while idle");
    end
  endtask

  // Monitor at the falling edge, where every unit output is settled and the
  // ready inputs for the next rising edge are driven.
  always @(negedge clk) begin
    if (~rst & ~load_active) begin
      check_requests();

      if (done) begin
        done_count++;
        if (~running) begin
          fail("done while idle");
        end else if (~last_accepted) begin
          fail("done not in the cycle after the last band 1 beat");
        end
        running = 1'b0;
      end
      last_accepted = 1'b0;

      for (int stream = 0; stream < 2; stream++) begin
        err_ready[stream] = running ? next_ready(stream) : 1'b1;

        if (hold_valid[stream] & (~err_valid[stream] | (err_data[stream] != hold_data[stream]))) begin
          fail($sformatf("err%0d changed while stalled", stream));
        end
        if (err_valid[stream] & ~running) begin
          fail($sformatf("err%0d valid while idle", stream));
        end
        if ((stream == 1) & err_valid[1] & (first_err1_count < 0)) begin
          first_err1_count = accepted[0];
        end

        if (err_valid[stream] & err_ready[stream]) begin
          if (accepted[stream] >= BAND_SAMPLES) begin
            fail($sformatf("err%0d beat beyond 512", stream));
          end else if (err_data[stream] != expected[BAND_SAMPLES*stream + accepted[stream]]) begin
            fail($sformatf("err%0d sample %0d: got %h, expected %h", stream, accepted[stream],
                           err_data[stream], expected[BAND_SAMPLES*stream + accepted[stream]]));
          end
          accepted[stream]++;
          if ((stream == 1) & (accepted[1] == BAND_SAMPLES)) begin
            last_accepted = 1'b1;
          end
        end
        hold_valid[stream] = err_valid[stream] & ~err_ready[stream];
        hold_data[stream] = err_data[stream];
      end

      if (running) begin
        cycles++;
      end
    end
  end

  // drive stimulus a little after the rising edge, away from the monitor
  task automatic next_cycle();
    @(posedge clk);
    #(HALF_PERIOD_PS / 5);
  endtask

  // write one case's rows into the three SRAMs
  task automatic load_rams();
    next_cycle();
    load_active = 1'b1;
    for (int row = 0; row < RAM_ROWS; row++) begin
      load_addr = 8'(row);
      load_reference = ram_image[row];
      load_cross = ram_image[RAM_ROWS + row];
      load_band = ram_image[2*RAM_ROWS + row];
      next_cycle();
    end
    load_active = 1'b0;
    load_addr = '0;
  endtask

  task automatic run_case(input int index, input string name);
    int timeout;
    string prefix;

    prefix = $sformatf("%s/separation_%0d", vector_dir, index);
    $readmemh({prefix, "_ram.hex"}, ram_image);
    $readmemh({prefix, "_coef.hex"}, coef_image);
    $readmemh({prefix, "_expect.hex"}, expected);
    for (int n = 0; n < 24; n++) begin
      coef[64*n +: 64] = coef_image[n];
    end

    load_rams();

    errors = 0;
    cycles = 0;
    done_count = 0;
    accepted[0] = 0;
    accepted[1] = 0;
    first_err1_count = -1;
    hold_valid[0] = 1'b0;
    hold_valid[1] = 1'b0;
    stretch_left[0] = 0;
    stretch_left[1] = 0;
    stretch_high[0] = 1'b1;
    stretch_high[1] = 1'b1;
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

    // keep watching the idle unit for a while
    repeat (20) next_cycle();

    if (running) begin
      fail("no done before the timeout");
    end
    if ((accepted[0] != BAND_SAMPLES) | (accepted[1] != BAND_SAMPLES)) begin
      fail($sformatf("accepted %0d and %0d beats", accepted[0], accepted[1]));
    end
    if (done_count != 1) begin
      fail($sformatf("%0d done pulses", done_count));
    end
    if ((ready_mode[0] == 0) & (ready_mode[1] == 0) & (cycles > FULL_RATE_CYCLES)) begin
      fail($sformatf("%0d cycles with ready held high, limit %0d", cycles, FULL_RATE_CYCLES));
    end
    if (first_err1_count < BAND_SAMPLES - 2) begin
      fail($sformatf("err1 valid after only %0d band 0 beats accepted", first_err1_count));
    end

    if (errors == 0) begin
      passed++;
      $display("test separation %s passed (%0d cycles from start to done, %0.2f a sample)", name, cycles,
               real'(cycles) / real'(2 * BAND_SAMPLES));
    end else begin
      failed++;
      $display("test separation %s failed (%0d errors)", name, errors);
    end
  endtask

  initial begin
    int listing;
    int index;
    string name;
    int lag0;
    int lag1;

    passed = 0;
    failed = 0;
    running = 1'b0;
    load_active = 1'b0;
    load_addr = '0;
    load_reference = '0;
    load_cross = '0;
    load_band = '0;
    start = 1'b0;
    coef = '0;
    locked_lag0 = '0;
    locked_lag1 = '0;
    err_ready[0] = 1'b1;
    err_ready[1] = 1'b1;
    hold_valid[0] = 1'b0;
    hold_valid[1] = 1'b0;
    errors = 0;
    cycles = 0;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end

    rst = 1'b1;
    repeat (4) next_cycle();
    rst = 1'b0;

    // watch the unit idle after reset
    repeat (20) next_cycle();
    if (errors == 0) begin
      passed++;
      $display("test separation idle_after_reset passed");
    end else begin
      failed++;
      $display("test separation idle_after_reset failed (%0d errors)", errors);
    end

    listing = $fopen({vector_dir, "/separation_cases.txt"}, "r");
    if (listing == 0) begin
      $display("cannot open %s/separation_cases.txt", vector_dir);
      $finish;
    end

    index = 0;
    while ($fscanf(listing, "%s %d %d %d %d %d %d %d %d %d %d", name, lag0, lag1,
                   ready_mode[0], ready_a[0], ready_b[0], ready_c[0],
                   ready_mode[1], ready_a[1], ready_b[1], ready_c[1]) == 11) begin
      locked_lag0 = 4'(lag0);
      locked_lag1 = 4'(lag1);
      run_case(index, name);
      index++;
    end
    $fclose(listing);

    $display("separation: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
