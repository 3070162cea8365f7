// Front-end unit testbench

module obs_front_tb;

  localparam int MAX_PINS = 32768;
  localparam int MAX_SETTINGS = 32;
  localparam int HALF_PERIOD = 455;

  // SRAM numbers in the readback
  localparam int CAPTURE0 = 0;
  localparam int CAPTURE1 = 1;
  localparam int REFERENCE = 2;
  localparam int BAND_STORE = 3;
  localparam int PRODUCT_SELF = 4;
  localparam int PRODUCT_CROSS = 5;
  localparam int RAMS = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #HALF_PERIOD clk = ~clk;

  obs_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  // pins and sequencer stand-in
  logic        obs_valid;
  logic [11:0] obs_i;
  logic [11:0] obs_q;
  logic        ref0_valid;
  logic [15:0] ref0_i;
  logic [15:0] ref0_q;
  logic        ref1_valid;
  logic [15:0] ref1_i;
  logic [15:0] ref1_q;
  logic        arm;
  logic        start_front;
  logic [15:0] freq0;
  logic [15:0] freq1;

  // unit outputs
  logic        started;
  logic [15:0] capture_time;
  logic        capture_done;
  logic        obs_gap;
  logic        ref_short0;
  logic        ref_short1;
  logic        demux_done;
  logic [15:0] phase0_0;
  logic [15:0] phase0_1;
  logic        products_done;

  // SRAM requests of each unit, and of the readback
  logic         cap_c0_ce, cap_c0_we, cap_c1_ce, cap_c1_we, cap_ref_ce, cap_ref_we;
  logic [7:0]   cap_c0_addr, cap_c1_addr, cap_ref_addr;
  logic [127:0] cap_c0_wdata, cap_c1_wdata, cap_ref_wdata;
  logic         dmx_c0_ce, dmx_c0_we, dmx_c1_ce, dmx_c1_we, dmx_bs_ce, dmx_bs_we;
  logic [7:0]   dmx_c0_addr, dmx_c1_addr, dmx_bs_addr;
  logic [127:0] dmx_c0_wdata, dmx_c1_wdata, dmx_bs_wdata;
  logic         prd_ref_ce, prd_ref_we, prd_ps_ce, prd_ps_we, prd_pc_ce, prd_pc_we;
  logic [7:0]   prd_ref_addr, prd_ps_addr, prd_pc_addr;
  logic [127:0] prd_ref_wdata, prd_ps_wdata, prd_pc_wdata;
  logic         tb_ce [RAMS];
  logic [7:0]   tb_addr;

  // SRAM ports, the OR of every request as at the top
  logic         ram_ce [RAMS];
  logic         ram_we [RAMS];
  logic [7:0]   ram_addr [RAMS];
  logic [127:0] ram_wdata [RAMS];
  logic [127:0] ram_rdata [RAMS];

  always_comb begin
    ram_ce[CAPTURE0] = cap_c0_ce | dmx_c0_ce | tb_ce[CAPTURE0];
    ram_we[CAPTURE0] = cap_c0_we | dmx_c0_we;
    ram_addr[CAPTURE0] = cap_c0_addr | dmx_c0_addr | (tb_ce[CAPTURE0] ? tb_addr : 8'd0);
    ram_wdata[CAPTURE0] = cap_c0_wdata | dmx_c0_wdata;
    ram_ce[CAPTURE1] = cap_c1_ce | dmx_c1_ce | tb_ce[CAPTURE1];
    ram_we[CAPTURE1] = cap_c1_we | dmx_c1_we;
    ram_addr[CAPTURE1] = cap_c1_addr | dmx_c1_addr | (tb_ce[CAPTURE1] ? tb_addr : 8'd0);
    ram_wdata[CAPTURE1] = cap_c1_wdata | dmx_c1_wdata;
    ram_ce[REFERENCE] = cap_ref_ce | prd_ref_ce | tb_ce[REFERENCE];
    ram_we[REFERENCE] = cap_ref_we | prd_ref_we;
    ram_addr[REFERENCE] = cap_ref_addr | prd_ref_addr | (tb_ce[REFERENCE] ? tb_addr : 8'd0);
    ram_wdata[REFERENCE] = cap_ref_wdata | prd_ref_wdata;
    ram_ce[BAND_STORE] = dmx_bs_ce | tb_ce[BAND_STORE];
    ram_we[BAND_STORE] = dmx_bs_we;
    ram_addr[BAND_STORE] = dmx_bs_addr | (tb_ce[BAND_STORE] ? tb_addr : 8'd0);
    ram_wdata[BAND_STORE] = dmx_bs_wdata;
    ram_ce[PRODUCT_SELF] = prd_ps_ce | tb_ce[PRODUCT_SELF];
    ram_we[PRODUCT_SELF] = prd_ps_we;
    ram_addr[PRODUCT_SELF] = prd_ps_addr | (tb_ce[PRODUCT_SELF] ? tb_addr : 8'd0);
    ram_wdata[PRODUCT_SELF] = prd_ps_wdata;
    ram_ce[PRODUCT_CROSS] = prd_pc_ce | tb_ce[PRODUCT_CROSS];
    ram_we[PRODUCT_CROSS] = prd_pc_we;
    ram_addr[PRODUCT_CROSS] = prd_pc_addr | (tb_ce[PRODUCT_CROSS] ? tb_addr : 8'd0);
    ram_wdata[PRODUCT_CROSS] = prd_pc_wdata;
  end

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    obs_sram_256x128 u_ram (
      .clk(clk),
      .ce(ram_ce[ram]),
      .we(ram_we[ram]),
      .addr(ram_addr[ram]),
      .wdata(ram_wdata[ram]),
      .rdata(ram_rdata[ram])
    );
  end

  // units under test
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
    .started(started),
    .capture_time(capture_time),
    .done(capture_done),
    .obs_gap(obs_gap),
    .ref_short0(ref_short0),
    .ref_short1(ref_short1),
    .capture0_ce(cap_c0_ce),
    .capture0_we(cap_c0_we),
    .capture0_addr(cap_c0_addr),
    .capture0_wdata(cap_c0_wdata),
    .capture0_rdata(ram_rdata[CAPTURE0]),
    .capture1_ce(cap_c1_ce),
    .capture1_we(cap_c1_we),
    .capture1_addr(cap_c1_addr),
    .capture1_wdata(cap_c1_wdata),
    .capture1_rdata(ram_rdata[CAPTURE1]),
    .reference_ce(cap_ref_ce),
    .reference_we(cap_ref_we),
    .reference_addr(cap_ref_addr),
    .reference_wdata(cap_ref_wdata),
    .reference_rdata(ram_rdata[REFERENCE])
  );

  obs_demux u_demux (
    .clk(clk),
    .rst(rst),
    .start(start_front),
    .done(demux_done),
    .freq0(freq0),
    .freq1(freq1),
    .capture_time(capture_time),
    .phase0_0(phase0_0),
    .phase0_1(phase0_1),
    .capture0_ce(dmx_c0_ce),
    .capture0_we(dmx_c0_we),
    .capture0_addr(dmx_c0_addr),
    .capture0_wdata(dmx_c0_wdata),
    .capture0_rdata(ram_rdata[CAPTURE0]),
    .capture1_ce(dmx_c1_ce),
    .capture1_we(dmx_c1_we),
    .capture1_addr(dmx_c1_addr),
    .capture1_wdata(dmx_c1_wdata),
    .capture1_rdata(ram_rdata[CAPTURE1]),
    .band_store_ce(dmx_bs_ce),
    .band_store_we(dmx_bs_we),
    .band_store_addr(dmx_bs_addr),
    .band_store_wdata(dmx_bs_wdata),
    .band_store_rdata(ram_rdata[BAND_STORE])
  );

  obs_products u_products (
    .clk(clk),
    .rst(rst),
    .start(start_front),
    .done(products_done),
    .reference_ce(prd_ref_ce),
    .reference_we(prd_ref_we),
    .reference_addr(prd_ref_addr),
    .reference_wdata(prd_ref_wdata),
    .reference_rdata(ram_rdata[REFERENCE]),
    .product_self_ce(prd_ps_ce),
    .product_self_we(prd_ps_we),
    .product_self_addr(prd_ps_addr),
    .product_self_wdata(prd_ps_wdata),
    .product_self_rdata(ram_rdata[PRODUCT_SELF]),
    .product_cross_ce(prd_pc_ce),
    .product_cross_we(prd_pc_we),
    .product_cross_addr(prd_pc_addr),
    .product_cross_wdata(prd_pc_wdata),
    .product_cross_rdata(ram_rdata[PRODUCT_CROSS])
  );

  // case data
  logic [95:0]  pins [MAX_PINS];
  logic [31:0]  settings [MAX_SETTINGS];
  logic [127:0] expected [RAMS][256];
  string        folder;
  int           errors = 0;
  int           cycle = -1;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("  error in cycle %0d: %s", cycle, message);
    end
  endtask

  // count clock cycles, cycle 0 being the first rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // unit activity windows
  // A unit is busy from its start to its done, both exclusive, and must hold
  // every SRAM request at zero outside that window.
  logic capture_busy = 1'b0;
  logic demux_busy = 1'b0;
  logic products_busy = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      capture_busy <= 1'b0;
      demux_busy <= 1'b0;
      products_busy <= 1'b0;
    end else if (started) begin
      capture_busy <= 1'b1;
    end else if (capture_done) begin
      capture_busy <= 1'b0;
    end
    if (start_front) begin
      demux_busy <= 1'b1;
      products_busy <= 1'b1;
    end
    if (demux_done) begin
      demux_busy <= 1'b0;
    end
    if (products_done) begin
      products_busy <= 1'b0;
    end
  end

  // check idle requests, single users and single writes every cycle
  // Requests are compared with !== so that an unknown bit in a four-state
  // simulator counts as a request.
  int writes [RAMS][256];
  logic [413:0] capture_requests;
  logic [413:0] demux_requests;
  logic [413:0] products_requests;
  logic [37:0]  status;

  assign capture_requests = {cap_c0_ce, cap_c0_we, cap_c0_addr, cap_c0_wdata,
                             cap_c1_ce, cap_c1_we, cap_c1_addr, cap_c1_wdata,
                             cap_ref_ce, cap_ref_we, cap_ref_addr, cap_ref_wdata};
  assign demux_requests = {dmx_c0_ce, dmx_c0_we, dmx_c0_addr, dmx_c0_wdata,
                           dmx_c1_ce, dmx_c1_we, dmx_c1_addr, dmx_c1_wdata,
                           dmx_bs_ce, dmx_bs_we, dmx_bs_addr, dmx_bs_wdata};
  assign products_requests = {prd_ref_ce, prd_ref_we, prd_ref_addr, prd_ref_wdata,
                              prd_ps_ce, prd_ps_we, prd_ps_addr, prd_ps_wdata,
                              prd_pc_ce, prd_pc_we, prd_pc_addr, prd_pc_wdata};
  assign status = {started, capture_done, demux_done, products_done, obs_gap, ref_short0,
                   ref_short1, capture_time, cap_c0_ce, cap_c1_ce, cap_ref_ce, dmx_c0_ce,
                   dmx_c1_ce, dmx_bs_ce, prd_ref_ce, prd_ps_ce, prd_pc_ce};

  always @(negedge clk) begin
    if (rst === 1'b0) begin
      if ($isunknown(status)) begin
        error("a control output is unknown");
      end
      if ((!capture_busy || capture_done) && (capture_requests !== '0)) begin
        error("capture drives an SRAM request while idle");
      end
      if ((!demux_busy || demux_done) && (demux_requests !== '0)) begin
        error("demux drives an SRAM request while idle");
      end
      if ((!products_busy || products_done) && (products_requests !== '0)) begin
        error("products drives an SRAM request while idle");
      end
      if ((cap_c0_ce & dmx_c0_ce) | (cap_c1_ce & dmx_c1_ce) | (cap_ref_ce & prd_ref_ce)) begin
        error("two units use one SRAM in a cycle");
      end
      if (dmx_c0_we | dmx_c1_we | prd_ref_we) begin
        error("a reading unit writes");
      end
      for (int ram = 0; ram < RAMS; ram++) begin
        if (ram_ce[ram] & ram_we[ram]) begin
          writes[ram][ram_addr[ram]]++;
        end
      end
    end
  end

  // drive the pins sampled in one cycle, random outside the case window
  task automatic drive_pins(input int cycle_number);
    logic [95:0] word;
    int position;
    position = cycle_number - int'(settings[0]);
    if ((position >= 0) && (position < int'(settings[1]))) begin
      word = pins[position];
    end else begin
      word = {$urandom, $urandom, $urandom};
    end
    obs_valid = word[90];
    obs_i = word[89:78];
    obs_q = word[77:66];
    ref0_valid = word[65];
    ref0_i = word[64:49];
    ref0_q = word[48:33];
    ref1_valid = word[32];
    ref1_i = word[31:16];
    ref1_q = word[15:0];
  endtask

  // wait for the next cycle and drive its pins
  task automatic next_cycle();
    @(negedge clk);
    drive_pins(cycle + 1);
  endtask

  // read back one SRAM and compare it with the expected rows
  task automatic read_back(input int ram, input string name);
    int mismatches;
    mismatches = 0;
    for (int row = 0; row < 257; row++) begin
      @(negedge clk);
      tb_ce[ram] = row < 256;
      tb_addr = row[7:0];
      if (row > 0) begin
        if (ram_rdata[ram] !== expected[ram][row - 1]) begin
          mismatches++;
          if (mismatches <= 3) begin
            error($sformatf("%s row %0d is %032h, expected %032h", name, row - 1,
                            ram_rdata[ram], expected[ram][row - 1]));
          end
        end
        if (writes[ram][row - 1] != 1) begin
          error($sformatf("%s row %0d written %0d times", name, row - 1, writes[ram][row - 1]));
        end
      end
    end
    tb_ce[ram] = 1'b0;
    tb_addr = '0;
    if (mismatches > 0) begin
      error($sformatf("%s has %0d wrong rows", name, mismatches));
    end
  endtask

  // load the expected rows of one SRAM
  logic [127:0] loaded [256];

  task automatic load_expected(input int ram, input string path);
    $readmemh(path, loaded);
    for (int row = 0; row < 256; row++) begin
      expected[ram][row] = loaded[row];
    end
  endtask

  // clear the write counts of one update
  task automatic clear_writes();
    for (int ram = 0; ram < RAMS; ram++) begin
      for (int row = 0; row < 256; row++) begin
        writes[ram][row] = 0;
      end
    end
  endtask

  // run each update of the case
  initial begin
    int updates;
    int field;
    int arm_cycle;
    int start_cycle;
    int reset_cycle;
    int capture_end;
    int front_start;
    int demux_end;
    int products_end;
    logic [2:0] flags;
    string prefix;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    $readmemh({folder, "/pins.hex"}, pins);
    $readmemh({folder, "/settings.hex"}, settings);
    updates = int'(settings[4]);
    freq0 = settings[2][15:0];
    freq1 = settings[3][15:0];
    arm = 1'b0;
    start_front = 1'b0;
    tb_addr = '0;
    for (int ram = 0; ram < RAMS; ram++) begin
      tb_ce[ram] = 1'b0;
    end
    clear_writes();
    drive_pins(0);

    // release the first reset so that its first edge sampled high is edge 0
    repeat (int'(settings[5])) @(negedge clk);
    rst_n = 1'b1;

    for (int update = 0; update < updates; update++) begin
      field = 7 + 7 * update;
      arm_cycle = int'(settings[field]);
      start_cycle = int'(settings[field + 1]);
      reset_cycle = int'(settings[field + 6]);
      prefix = $sformatf("%s/u%0d_", folder, update);
      load_expected(CAPTURE0, {prefix, "capture0.hex"});
      load_expected(CAPTURE1, {prefix, "capture1.hex"});
      load_expected(REFERENCE, {prefix, "reference.hex"});
      load_expected(BAND_STORE, {prefix, "band_store.hex"});
      load_expected(PRODUCT_SELF, {prefix, "product_self.hex"});
      load_expected(PRODUCT_CROSS, {prefix, "product_cross.hex"});
      clear_writes();
      if (cycle >= arm_cycle) begin
        error("the previous update ran past this arm cycle");
      end

      // arm from the arm cycle on until the capture starts
      while (cycle < arm_cycle) begin
        next_cycle();
      end
      arm = 1'b1;
      #1;
      while (!started) begin
        next_cycle();
        #1;
      end
      $display("update %0d: capture started in cycle %0d, expected %0d", update, cycle, start_cycle);
      if (cycle != start_cycle) begin
        error("capture started in the wrong cycle");
      end

      // drop the arm after the start edge, then run the capture and start
      // demux and products a cycle after capture done, as the sequencer does
      next_cycle();
      arm = 1'b0;
      capture_end = -1;
      front_start = -1;
      demux_end = -1;
      products_end = -1;
      while ((reset_cycle == 0) ? ((demux_end < 0) || (products_end < 0)) : (cycle < reset_cycle)) begin
        if (capture_done) begin
          capture_end = cycle;
        end
        if (demux_done) begin
          demux_end = cycle;
        end
        if (products_done) begin
          products_end = cycle;
        end
        if ((front_start < 0) && (capture_end >= 0) && (cycle > capture_end)) begin
          start_front = 1'b1;
          front_start = cycle;
        end else begin
          start_front = 1'b0;
        end
        if ((front_start >= 0) && (cycle - front_start > 4000)) begin
          error("demux or products never finished");
          break;
        end
        if ((capture_end < 0) && (cycle - start_cycle > 4000)) begin
          error("capture never finished");
          break;
        end
        next_cycle();
      end
      start_front = 1'b0;

      // hold the core reset in mid-update, then go on to the next update
      if (reset_cycle != 0) begin
        $display("update %0d: core reset in cycle %0d, capture done %0d, front started %0d",
                 update, cycle, capture_end, front_start);
        rst_n = 1'b0;
        repeat (int'(settings[6])) next_cycle();
        rst_n = 1'b1;
        continue;
      end
      $display("update %0d: capture %0d cycles, demux %0d cycles, products %0d cycles", update,
               capture_end - start_cycle + 1, demux_end - front_start, products_end - front_start);

      // status outputs
      flags = {ref_short1, ref_short0, obs_gap};
      if (capture_time !== settings[field + 2][15:0]) begin
        error($sformatf("capture_time %0d, expected %0d", capture_time, settings[field + 2]));
      end
      if (phase0_0 !== settings[field + 3][15:0]) begin
        error($sformatf("phase0_0 %0d, expected %0d", phase0_0, settings[field + 3]));
      end
      if (phase0_1 !== settings[field + 4][15:0]) begin
        error($sformatf("phase0_1 %0d, expected %0d", phase0_1, settings[field + 4]));
      end
      if (flags !== settings[field + 5][2:0]) begin
        error($sformatf("flags %b, expected %b", flags, settings[field + 5][2:0]));
      end

      // compare every SRAM
      read_back(CAPTURE0, "capture0");
      read_back(CAPTURE1, "capture1");
      read_back(REFERENCE, "reference");
      read_back(BAND_STORE, "band_store");
      read_back(PRODUCT_SELF, "product_self");
      read_back(PRODUCT_CROSS, "product_cross");
      $display("update %0d: compared 1536 rows, %0d errors so far", update, errors);
    end

    if (errors == 0) begin
      $display("PASS %s", folder);
    end else begin
      $display("FAIL %s with %0d errors", folder, errors);
    end
    $finish;
  end

endmodule
