// Meadowlark-OBS observation analyzer

module obs_analyzer
  import obs_pkg::*;
(
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // observation
  input  logic        obs_valid,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,

  // references
  input  logic        ref0_valid,
  input  logic [15:0] ref0_i,
  input  logic [15:0] ref0_q,
  input  logic        ref1_valid,
  input  logic [15:0] ref1_i,
  input  logic [15:0] ref1_q,

  // band 0 error stream
  output logic        err0_valid,
  input  logic        err0_ready,
  output logic [31:0] err0_lin_i,
  output logic [31:0] err0_lin_q,
  output logic [31:0] err0_imd_i,
  output logic [31:0] err0_imd_q,

  // band 1 error stream
  output logic        err1_valid,
  input  logic        err1_ready,
  output logic [31:0] err1_lin_i,
  output logic [31:0] err1_lin_q,
  output logic [31:0] err1_imd_i,
  output logic [31:0] err1_imd_q,

  // coefficient stream
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic        coef_last,
  output logic [63:0] coef_data,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Drive the scan outputs low until the flow stitches the chains
  assign scan_out = 16'd0;

  // Reset synchronizers
  logic core_rst;
  logic ring_rst;

  obs_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  obs_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // capture0 SRAM
  logic capture_capture0_ce;
  logic capture_capture0_we;
  logic [7:0] capture_capture0_addr;
  logic [127:0] capture_capture0_wdata;
  logic demux_capture0_ce;
  logic demux_capture0_we;
  logic [7:0] demux_capture0_addr;
  logic [127:0] demux_capture0_wdata;
  logic capture0_ce;
  logic capture0_we;
  logic [7:0] capture0_addr;
  logic [127:0] capture0_wdata;
  logic [127:0] capture0_rdata;

  assign capture0_ce = capture_capture0_ce | demux_capture0_ce;
  assign capture0_we = capture_capture0_we | demux_capture0_we;
  assign capture0_addr = capture_capture0_addr | demux_capture0_addr;
  assign capture0_wdata = capture_capture0_wdata | demux_capture0_wdata;

  obs_sram_256x128 u_capture0_ram (
    .clk   (clk),
    .ce    (capture0_ce),
    .we    (capture0_we),
    .addr  (capture0_addr),
    .wdata (capture0_wdata),
    .rdata (capture0_rdata)
  );

  // capture1 SRAM
  logic capture_capture1_ce;
  logic capture_capture1_we;
  logic [7:0] capture_capture1_addr;
  logic [127:0] capture_capture1_wdata;
  logic demux_capture1_ce;
  logic demux_capture1_we;
  logic [7:0] demux_capture1_addr;
  logic [127:0] demux_capture1_wdata;
  logic capture1_ce;
  logic capture1_we;
  logic [7:0] capture1_addr;
  logic [127:0] capture1_wdata;
  logic [127:0] capture1_rdata;

  assign capture1_ce = capture_capture1_ce | demux_capture1_ce;
  assign capture1_we = capture_capture1_we | demux_capture1_we;
  assign capture1_addr = capture_capture1_addr | demux_capture1_addr;
  assign capture1_wdata = capture_capture1_wdata | demux_capture1_wdata;

  obs_sram_256x128 u_capture1_ram (
    .clk   (clk),
    .ce    (capture1_ce),
    .we    (capture1_we),
    .addr  (capture1_addr),
    .wdata (capture1_wdata),
    .rdata (capture1_rdata)
  );

  // band store SRAM
  logic demux_band_store_ce;
  logic demux_band_store_we;
  logic [7:0] demux_band_store_addr;
  logic [127:0] demux_band_store_wdata;
  logic engine_band_store_ce;
  logic engine_band_store_we;
  logic [7:0] engine_band_store_addr;
  logic [127:0] engine_band_store_wdata;
  logic separation_band_store_ce;
  logic separation_band_store_we;
  logic [7:0] separation_band_store_addr;
  logic [127:0] separation_band_store_wdata;
  logic band_store_ce;
  logic band_store_we;
  logic [7:0] band_store_addr;
  logic [127:0] band_store_wdata;
  logic [127:0] band_store_rdata;

  assign band_store_ce = demux_band_store_ce | engine_band_store_ce | separation_band_store_ce;
  assign band_store_we = demux_band_store_we | engine_band_store_we | separation_band_store_we;
  assign band_store_addr = demux_band_store_addr | engine_band_store_addr | separation_band_store_addr;
  assign band_store_wdata = demux_band_store_wdata | engine_band_store_wdata | separation_band_store_wdata;

  obs_sram_256x128 u_band_store_ram (
    .clk   (clk),
    .ce    (band_store_ce),
    .we    (band_store_we),
    .addr  (band_store_addr),
    .wdata (band_store_wdata),
    .rdata (band_store_rdata)
  );

  // reference SRAM
  logic capture_reference_ce;
  logic capture_reference_we;
  logic [7:0] capture_reference_addr;
  logic [127:0] capture_reference_wdata;
  logic products_reference_ce;
  logic products_reference_we;
  logic [7:0] products_reference_addr;
  logic [127:0] products_reference_wdata;
  logic engine_reference_ce;
  logic engine_reference_we;
  logic [7:0] engine_reference_addr;
  logic [127:0] engine_reference_wdata;
  logic separation_reference_ce;
  logic separation_reference_we;
  logic [7:0] separation_reference_addr;
  logic [127:0] separation_reference_wdata;
  logic reference_ce;
  logic reference_we;
  logic [7:0] reference_addr;
  logic [127:0] reference_wdata;
  logic [127:0] reference_rdata;

  assign reference_ce = capture_reference_ce | products_reference_ce | engine_reference_ce | separation_reference_ce;
  assign reference_we = capture_reference_we | products_reference_we | engine_reference_we | separation_reference_we;
  assign reference_addr = capture_reference_addr | products_reference_addr | engine_reference_addr | separation_reference_addr;
  assign reference_wdata = capture_reference_wdata | products_reference_wdata | engine_reference_wdata | separation_reference_wdata;

  obs_sram_256x128 u_reference_ram (
    .clk   (clk),
    .ce    (reference_ce),
    .we    (reference_we),
    .addr  (reference_addr),
    .wdata (reference_wdata),
    .rdata (reference_rdata)
  );

  // product self SRAM
  logic products_product_self_ce;
  logic products_product_self_we;
  logic [7:0] products_product_self_addr;
  logic [127:0] products_product_self_wdata;
  logic engine_product_self_ce;
  logic engine_product_self_we;
  logic [7:0] engine_product_self_addr;
  logic [127:0] engine_product_self_wdata;
  logic product_self_ce;
  logic product_self_we;
  logic [7:0] product_self_addr;
  logic [127:0] product_self_wdata;
  logic [127:0] product_self_rdata;

  assign product_self_ce = products_product_self_ce | engine_product_self_ce;
  assign product_self_we = products_product_self_we | engine_product_self_we;
  assign product_self_addr = products_product_self_addr | engine_product_self_addr;
  assign product_self_wdata = products_product_self_wdata | engine_product_self_wdata;

  obs_sram_256x128 u_product_self_ram (
    .clk   (clk),
    .ce    (product_self_ce),
    .we    (product_self_we),
    .addr  (product_self_addr),
    .wdata (product_self_wdata),
    .rdata (product_self_rdata)
  );

  // product cross SRAM
  logic products_product_cross_ce;
  logic products_product_cross_we;
  logic [7:0] products_product_cross_addr;
  logic [127:0] products_product_cross_wdata;
  logic engine_product_cross_ce;
  logic engine_product_cross_we;
  logic [7:0] engine_product_cross_addr;
  logic [127:0] engine_product_cross_wdata;
  logic separation_product_cross_ce;
  logic separation_product_cross_we;
  logic [7:0] separation_product_cross_addr;
  logic [127:0] separation_product_cross_wdata;
  logic product_cross_ce;
  logic product_cross_we;
  logic [7:0] product_cross_addr;
  logic [127:0] product_cross_wdata;
  logic [127:0] product_cross_rdata;

  assign product_cross_ce = products_product_cross_ce | engine_product_cross_ce | separation_product_cross_ce;
  assign product_cross_we = products_product_cross_we | engine_product_cross_we | separation_product_cross_we;
  assign product_cross_addr = products_product_cross_addr | engine_product_cross_addr | separation_product_cross_addr;
  assign product_cross_wdata = products_product_cross_wdata | engine_product_cross_wdata | separation_product_cross_wdata;

  obs_sram_256x128 u_product_cross_ram (
    .clk   (clk),
    .ce    (product_cross_ce),
    .we    (product_cross_we),
    .addr  (product_cross_addr),
    .wdata (product_cross_wdata),
    .rdata (product_cross_rdata)
  );

  // accumulator SRAM
  logic engine_accumulator_ce;
  logic engine_accumulator_we;
  logic [7:0] engine_accumulator_addr;
  logic [127:0] engine_accumulator_wdata;
  logic solver_accumulator_ce;
  logic solver_accumulator_we;
  logic [7:0] solver_accumulator_addr;
  logic [127:0] solver_accumulator_wdata;
  logic accumulator_ce;
  logic accumulator_we;
  logic [7:0] accumulator_addr;
  logic [127:0] accumulator_wdata;
  logic [127:0] accumulator_rdata;

  assign accumulator_ce = engine_accumulator_ce | solver_accumulator_ce;
  assign accumulator_we = engine_accumulator_we | solver_accumulator_we;
  assign accumulator_addr = engine_accumulator_addr | solver_accumulator_addr;
  assign accumulator_wdata = engine_accumulator_wdata | solver_accumulator_wdata;

  obs_sram_256x128 u_accumulator_ram (
    .clk   (clk),
    .ce    (accumulator_ce),
    .we    (accumulator_we),
    .addr  (accumulator_addr),
    .wdata (accumulator_wdata),
    .rdata (accumulator_rdata)
  );

  // working SRAM
  logic solver_working_ce;
  logic solver_working_we;
  logic [6:0] solver_working_addr;
  logic [63:0] solver_working_wdata;
  logic working_ce;
  logic working_we;
  logic [6:0] working_addr;
  logic [63:0] working_wdata;
  logic [63:0] working_rdata;

  assign working_ce = solver_working_ce;
  assign working_we = solver_working_we;
  assign working_addr = solver_working_addr;
  assign working_wdata = solver_working_wdata;

  obs_sram_128x64 u_working_ram (
    .clk   (clk),
    .ce    (working_ce),
    .we    (working_we),
    .addr  (working_addr),
    .wdata (working_wdata),
    .rdata (working_rdata)
  );

  // Register ring and core control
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

  obs_ring_node u_ring (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .ring_in_valid        (ring_in_valid),
    .ring_in_frame        (ring_in_frame),
    .ring_out_valid       (ring_out_valid),
    .ring_out_frame       (ring_out_frame),
    .core_rst             (core_rst),
    .transfer_request     (transfer_request),
    .transfer_commit      (transfer_commit),
    .transfer_clear       (transfer_clear),
    .transfer_enable      (transfer_enable),
    .transfer_freq0       (transfer_freq0),
    .transfer_freq1       (transfer_freq1),
    .transfer_load        (transfer_load),
    .transfer_acknowledge (transfer_acknowledge),
    .report_request       (report_request),
    .report_phase         (report_phase),
    .report_commit_held   (report_commit_held),
    .report_clear_held    (report_clear_held),
    .report_fresh         (report_fresh),
    .report_flags         (report_flags),
    .report_lags          (report_lags),
    .report_update_count  (report_update_count),
    .report_commit_at     (report_commit_at),
    .report_clear_at      (report_clear_at),
    .report_active_enable (report_active_enable),
    .report_active_freq0  (report_active_freq0),
    .report_active_freq1  (report_active_freq1),
    .report_active_load   (report_active_load),
    .report_update_cycles (report_update_cycles),
    .report_phase0        (report_phase0),
    .report_latest_enable (report_latest_enable),
    .report_latest_freq0  (report_latest_freq0),
    .report_latest_freq1  (report_latest_freq1),
    .report_latest_load   (report_latest_load),
    .report_acknowledge   (report_acknowledge)
  );

  logic        update_idle;
  logic [2:0]  update_phase;
  logic [8:0]  status_flags;
  logic [15:0] status_lags;
  logic [31:0] update_count;
  logic [31:0] update_cycles;
  logic [15:0] phase0_band0;
  logic [15:0] phase0_band1;
  logic [15:0] cfg_freq0;
  logic [15:0] cfg_freq1;
  logic [15:0] cfg_load;
  logic        start_enable;
  logic        clear_pulse;

  obs_ctrl_core u_ctrl (
    .clk                  (clk),
    .rst                  (core_rst),
    .ring_rst             (ring_rst),
    .transfer_request     (transfer_request),
    .transfer_commit      (transfer_commit),
    .transfer_clear       (transfer_clear),
    .transfer_enable      (transfer_enable),
    .transfer_freq0       (transfer_freq0),
    .transfer_freq1       (transfer_freq1),
    .transfer_load        (transfer_load),
    .transfer_acknowledge (transfer_acknowledge),
    .report_request       (report_request),
    .report_phase         (report_phase),
    .report_commit_held   (report_commit_held),
    .report_clear_held    (report_clear_held),
    .report_fresh         (report_fresh),
    .report_flags         (report_flags),
    .report_lags          (report_lags),
    .report_update_count  (report_update_count),
    .report_commit_at     (report_commit_at),
    .report_clear_at      (report_clear_at),
    .report_active_enable (report_active_enable),
    .report_active_freq0  (report_active_freq0),
    .report_active_freq1  (report_active_freq1),
    .report_active_load   (report_active_load),
    .report_update_cycles (report_update_cycles),
    .report_phase0        (report_phase0),
    .report_latest_enable (report_latest_enable),
    .report_latest_freq0  (report_latest_freq0),
    .report_latest_freq1  (report_latest_freq1),
    .report_latest_load   (report_latest_load),
    .report_acknowledge   (report_acknowledge),
    .update_idle          (update_idle),
    .update_phase         (update_phase),
    .status_flags         (status_flags),
    .status_lags          (status_lags),
    .update_count         (update_count),
    .update_cycles        (update_cycles),
    .phase0_band0         (phase0_band0),
    .phase0_band1         (phase0_band1),
    .cfg_enable           (),
    .cfg_freq0            (cfg_freq0),
    .cfg_freq1            (cfg_freq1),
    .cfg_load             (cfg_load),
    .change_held          (),
    .start_enable         (start_enable),
    .clear_pulse          (clear_pulse)
  );

  // Update sequencer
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
  logic front_active;
  logic engine_active;
  logic solver_active;
  logic back_active;

  obs_sequencer u_sequencer (
    .clk              (clk),
    .rst              (core_rst),
    .start_enable     (start_enable),
    .capture_started  (capture_started),
    .capture_done     (capture_done),
    .demux_done       (demux_done),
    .products_done    (products_done),
    .align_done       (align_done),
    .accumulate_done  (accumulate_done),
    .solver_done      (solver_done),
    .coef_done        (coef_done),
    .separation_done  (separation_done),
    .arm              (arm),
    .start_front      (start_front),
    .start_align      (start_align),
    .start_accumulate (start_accumulate),
    .start_solver     (start_solver),
    .start_coef       (start_coef),
    .start_separation (start_separation),
    .front_active     (front_active),
    .engine_active    (engine_active),
    .solver_active    (solver_active),
    .back_active      (back_active),
    .phase            (update_phase),
    .update_idle      (update_idle),
    .update_count     (update_count),
    .update_cycles    (update_cycles)
  );

  // Unit clock gates, forced open during the core reset
  logic front_clk;
  logic engine_clk;
  logic solver_clk;
  logic back_clk;
  logic engine_enable;

  // Open the engine's clock for a clear as well, because the clear arrives
  // while the engine is idle.
  assign engine_enable = engine_active | clear_pulse;

  // Hold the gates open through the core reset
  // The gates take a copy of the reset one cycle late, from a register of its
  // own, so the reset's fan-out tree stays off the gate enables. The gates then
  // open on the second cycle of the reset and close one cycle after it.
  logic gate_open;

  always_ff @(posedge clk) begin
    gate_open <= core_rst;
  end

  obs_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_active),
    .test_enable (scan_en),
    .force_open  (gate_open),
    .gclk        (front_clk)
  );

  obs_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .force_open  (gate_open),
    .gclk        (engine_clk)
  );

  obs_clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (solver_active),
    .test_enable (scan_en),
    .force_open  (gate_open),
    .gclk        (solver_clk)
  );

  obs_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_active),
    .test_enable (scan_en),
    .force_open  (gate_open),
    .gclk        (back_clk)
  );

  // Capture
  logic [15:0] capture_time;
  logic        obs_gap;
  logic        ref_short0;
  logic        ref_short1;

  obs_capture u_capture (
    .clk          (clk),
    .rst          (core_rst),
    .obs_valid    (obs_valid),
    .obs_i        (obs_i),
    .obs_q        (obs_q),
    .ref0_valid   (ref0_valid),
    .ref0_i       (ref0_i),
    .ref0_q       (ref0_q),
    .ref1_valid   (ref1_valid),
    .ref1_i       (ref1_i),
    .ref1_q       (ref1_q),
    .arm          (arm),
    .started      (capture_started),
    .capture_time (capture_time),
    .done         (capture_done),
    .obs_gap      (obs_gap),
    .ref_short0   (ref_short0),
    .ref_short1   (ref_short1),
    .capture0_ce (capture_capture0_ce),
    .capture0_we (capture_capture0_we),
    .capture0_addr (capture_capture0_addr),
    .capture0_wdata (capture_capture0_wdata),
    .capture0_rdata (capture0_rdata),
    .capture1_ce (capture_capture1_ce),
    .capture1_we (capture_capture1_we),
    .capture1_addr (capture_capture1_addr),
    .capture1_wdata (capture_capture1_wdata),
    .capture1_rdata (capture1_rdata),
    .reference_ce (capture_reference_ce),
    .reference_we (capture_reference_we),
    .reference_addr (capture_reference_addr),
    .reference_wdata (capture_reference_wdata),
    .reference_rdata (reference_rdata)
  );

  // Band demux
  obs_demux u_demux (
    .clk          (front_clk),
    .rst          (core_rst),
    .start        (start_front),
    .done         (demux_done),
    .freq0        (cfg_freq0),
    .freq1        (cfg_freq1),
    .capture_time (capture_time),
    .phase0_0     (phase0_band0),
    .phase0_1     (phase0_band1),
    .capture0_ce (demux_capture0_ce),
    .capture0_we (demux_capture0_we),
    .capture0_addr (demux_capture0_addr),
    .capture0_wdata (demux_capture0_wdata),
    .capture0_rdata (capture0_rdata),
    .capture1_ce (demux_capture1_ce),
    .capture1_we (demux_capture1_we),
    .capture1_addr (demux_capture1_addr),
    .capture1_wdata (demux_capture1_wdata),
    .capture1_rdata (capture1_rdata),
    .band_store_ce (demux_band_store_ce),
    .band_store_we (demux_band_store_we),
    .band_store_addr (demux_band_store_addr),
    .band_store_wdata (demux_band_store_wdata),
    .band_store_rdata (band_store_rdata)
  );

  // Product builder
  obs_products u_products (
    .clk   (front_clk),
    .rst   (core_rst),
    .start (start_front),
    .done  (products_done),
    .reference_ce (products_reference_ce),
    .reference_we (products_reference_we),
    .reference_addr (products_reference_addr),
    .reference_wdata (products_reference_wdata),
    .reference_rdata (reference_rdata),
    .product_self_ce (products_product_self_ce),
    .product_self_we (products_product_self_we),
    .product_self_addr (products_product_self_addr),
    .product_self_wdata (products_product_self_wdata),
    .product_self_rdata (product_self_rdata),
    .product_cross_ce (products_product_cross_ce),
    .product_cross_we (products_product_cross_we),
    .product_cross_addr (products_product_cross_addr),
    .product_cross_wdata (products_product_cross_wdata),
    .product_cross_rdata (product_cross_rdata)
  );

  // MAC engine
  logic [3:0]  measured_lag0;
  logic [3:0]  measured_lag1;
  logic [3:0]  locked_lag0;
  logic [3:0]  locked_lag1;
  logic        empty0;
  logic        empty1;
  logic        sat0;
  logic        sat1;
  logic        sol_valid;
  logic        sol_first;
  logic        sol_last;
  logic [31:0] sol_a;
  logic [31:0] sol_b;
  logic [35:0] sol_init_i;
  logic [35:0] sol_init_q;
  logic        sol_result_valid;
  logic [35:0] sol_result_i;
  logic [35:0] sol_result_q;

  obs_mac_engine u_engine (
    .clk              (engine_clk),
    .rst              (core_rst),
    .start_align      (start_align),
    .align_done       (align_done),
    .start_accumulate (start_accumulate),
    .accumulate_done  (accumulate_done),
    .clear            (clear_pulse),
    .measured_lag0    (measured_lag0),
    .measured_lag1    (measured_lag1),
    .locked_lag0      (locked_lag0),
    .locked_lag1      (locked_lag1),
    .empty0           (empty0),
    .empty1           (empty1),
    .sat0             (sat0),
    .sat1             (sat1),
    .sol_valid        (sol_valid),
    .sol_first        (sol_first),
    .sol_last         (sol_last),
    .sol_a            (sol_a),
    .sol_b            (sol_b),
    .sol_init_i       (sol_init_i),
    .sol_init_q       (sol_init_q),
    .sol_result_valid (sol_result_valid),
    .sol_result_i     (sol_result_i),
    .sol_result_q     (sol_result_q),
    .band_store_ce (engine_band_store_ce),
    .band_store_we (engine_band_store_we),
    .band_store_addr (engine_band_store_addr),
    .band_store_wdata (engine_band_store_wdata),
    .band_store_rdata (band_store_rdata),
    .reference_ce (engine_reference_ce),
    .reference_we (engine_reference_we),
    .reference_addr (engine_reference_addr),
    .reference_wdata (engine_reference_wdata),
    .reference_rdata (reference_rdata),
    .product_self_ce (engine_product_self_ce),
    .product_self_we (engine_product_self_we),
    .product_self_addr (engine_product_self_addr),
    .product_self_wdata (engine_product_self_wdata),
    .product_self_rdata (product_self_rdata),
    .product_cross_ce (engine_product_cross_ce),
    .product_cross_we (engine_product_cross_we),
    .product_cross_addr (engine_product_cross_addr),
    .product_cross_wdata (engine_product_cross_wdata),
    .product_cross_rdata (product_cross_rdata),
    .accumulator_ce (engine_accumulator_ce),
    .accumulator_we (engine_accumulator_we),
    .accumulator_addr (engine_accumulator_addr),
    .accumulator_wdata (engine_accumulator_wdata),
    .accumulator_rdata (accumulator_rdata)
  );

  // Solver
  logic [1535:0] coef;
  logic          pivot0;
  logic          pivot1;

  obs_solver u_solver (
    .clk              (solver_clk),
    .rst              (core_rst),
    .start            (start_solver),
    .done             (solver_done),
    .load             (cfg_load),
    .coef             (coef),
    .pivot0           (pivot0),
    .pivot1           (pivot1),
    .sol_valid        (sol_valid),
    .sol_first        (sol_first),
    .sol_last         (sol_last),
    .sol_a            (sol_a),
    .sol_b            (sol_b),
    .sol_init_i       (sol_init_i),
    .sol_init_q       (sol_init_q),
    .sol_result_valid (sol_result_valid),
    .sol_result_i     (sol_result_i),
    .sol_result_q     (sol_result_q),
    .accumulator_ce (solver_accumulator_ce),
    .accumulator_we (solver_accumulator_we),
    .accumulator_addr (solver_accumulator_addr),
    .accumulator_wdata (solver_accumulator_wdata),
    .accumulator_rdata (accumulator_rdata),
    .working_ce (solver_working_ce),
    .working_we (solver_working_we),
    .working_addr (solver_working_addr),
    .working_wdata (solver_working_wdata),
    .working_rdata (working_rdata)
  );

  // Coefficient output
  obs_coef_out u_coef_out (
    .clk        (back_clk),
    .rst        (core_rst),
    .start      (start_coef),
    .done       (coef_done),
    .coef       (coef),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_last  (coef_last),
    .coef_data  (coef_data)
  );

  // Separation
  obs_separation u_separation (
    .clk         (back_clk),
    .rst         (core_rst),
    .start       (start_separation),
    .done        (separation_done),
    .coef        (coef),
    .locked_lag0 (locked_lag0),
    .locked_lag1 (locked_lag1),
    .band_store_ce (separation_band_store_ce),
    .band_store_we (separation_band_store_we),
    .band_store_addr (separation_band_store_addr),
    .band_store_wdata (separation_band_store_wdata),
    .band_store_rdata (band_store_rdata),
    .reference_ce (separation_reference_ce),
    .reference_we (separation_reference_we),
    .reference_addr (separation_reference_addr),
    .reference_wdata (separation_reference_wdata),
    .reference_rdata (reference_rdata),
    .product_cross_ce (separation_product_cross_ce),
    .product_cross_we (separation_product_cross_we),
    .product_cross_addr (separation_product_cross_addr),
    .product_cross_wdata (separation_product_cross_wdata),
    .product_cross_rdata (product_cross_rdata),
    .err0_valid  (err0_valid),
    .err0_ready  (err0_ready),
    .err0_lin_i  (err0_lin_i),
    .err0_lin_q  (err0_lin_q),
    .err0_imd_i  (err0_imd_i),
    .err0_imd_q  (err0_imd_q),
    .err1_valid  (err1_valid),
    .err1_ready  (err1_ready),
    .err1_lin_i  (err1_lin_i),
    .err1_lin_q  (err1_lin_q),
    .err1_imd_i  (err1_imd_i),
    .err1_imd_q  (err1_imd_q)
  );

  // Status to the ring
  assign status_flags = {empty1, empty0, ref_short1, ref_short0, obs_gap, pivot1, pivot0, sat1, sat0};
  assign status_lags = {locked_lag1, locked_lag0, measured_lag1, measured_lag0};

endmodule
