// Control crossings, core side

module obs_ctrl_core (
  input  logic        clk,
  input  logic        rst,

  // ring reset from the other domain
  input  logic        ring_rst,

  // configuration transfer from the ring
  input  logic        transfer_request,
  input  logic        transfer_commit,
  input  logic        transfer_clear,
  input  logic        transfer_enable,
  input  logic [15:0] transfer_freq0,
  input  logic [15:0] transfer_freq1,
  input  logic [15:0] transfer_load,
  output logic        transfer_acknowledge,

  // status report to the ring
  output logic        report_request,
  output logic [2:0]  report_phase,
  output logic        report_commit_held,
  output logic        report_clear_held,
  output logic        report_fresh,
  output logic [8:0]  report_flags,
  output logic [15:0] report_lags,
  output logic [31:0] report_update_count,
  output logic [31:0] report_commit_at,
  output logic [31:0] report_clear_at,
  output logic        report_active_enable,
  output logic [15:0] report_active_freq0,
  output logic [15:0] report_active_freq1,
  output logic [15:0] report_active_load,
  output logic [31:0] report_update_cycles,
  output logic [31:0] report_phase0,
  output logic        report_latest_enable,
  output logic [15:0] report_latest_freq0,
  output logic [15:0] report_latest_freq1,
  output logic [15:0] report_latest_load,
  input  logic        report_acknowledge,

  // sequencer status
  input  logic        update_idle,
  input  logic [2:0]  update_phase,
  input  logic [8:0]  status_flags,
  input  logic [15:0] status_lags,
  input  logic [31:0] update_count,
  input  logic [31:0] update_cycles,
  input  logic [15:0] phase0_band0,
  input  logic [15:0] phase0_band1,

  // active configuration
  output logic        cfg_enable,
  output logic [15:0] cfg_freq0,
  output logic [15:0] cfg_freq1,
  output logic [15:0] cfg_load,
  output logic        change_held,
  output logic        start_enable,
  output logic        clear_pulse
);

  localparam logic [15:0] LOAD_RESET = 16'h0010;

  logic        ring_rst_seen;
  logic        transfer_arrived;
  logic        take_commit;
  logic        take_clear;
  logic        held_commit;
  logic        held_clear;
  logic        held_enable;
  logic [15:0] held_freq0;
  logic [15:0] held_freq1;
  logic [15:0] held_load;
  logic        apply;
  logic        fresh;
  logic [31:0] commit_at;
  logic [31:0] clear_at;
  logic [31:0] next_update;
  logic        report_launch;

  // see the ring reset
  obs_sync_bit #(
    .STAGES(2),
    .RESET_VALUE(1'b1)
  ) u_sync_ring_reset (
    .clk(clk),
    .rst(rst),
    .d(ring_rst),
    .q(ring_rst_seen)
  );

  // receive commits and clears
  obs_handshake_receive u_receive_transfer (
    .clk(clk),
    .rst(rst),
    .peer_rst(ring_rst_seen),
    .request(transfer_request),
    .acknowledge(transfer_acknowledge),
    .arrived(transfer_arrived)
  );

  assign take_commit = transfer_arrived & transfer_commit;
  assign take_clear = transfer_arrived & transfer_clear;

  // hold requests until no update runs
  // A held request is applied in the first idle cycle, and a capture may
  // start in that same cycle. It then runs with the enable that the request
  // brings, so the update that starts is the first to use the new set.
  assign change_held = held_commit | held_clear;
  assign apply = update_idle & change_held;
  assign start_enable = held_commit ? held_enable : cfg_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_commit <= 1'b0;
      held_clear <= 1'b0;
    end else begin
      if (take_commit) begin
        held_commit <= 1'b1;
      end else if (apply) begin
        held_commit <= 1'b0;
      end
      if (take_clear) begin
        held_clear <= 1'b1;
      end else if (apply) begin
        held_clear <= 1'b0;
      end
    end
  end

  // keep the latest committed set
  always_ff @(posedge clk) begin
    if (rst) begin
      held_enable <= 1'b0;
      held_freq0 <= 16'd0;
      held_freq1 <= 16'd0;
      held_load <= LOAD_RESET;
    end else if (take_commit) begin
      held_enable <= transfer_enable;
      held_freq0 <= transfer_freq0;
      held_freq1 <= transfer_freq1;
      held_load <= transfer_load;
    end
  end

  // apply the held set
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_freq0 <= 16'd0;
      cfg_freq1 <= 16'd0;
      cfg_load <= LOAD_RESET;
    end else if (apply & held_commit) begin
      cfg_enable <= held_enable;
      cfg_freq0 <= held_freq0;
      cfg_freq1 <= held_freq1;
      cfg_load <= held_load;
    end
  end

  // pulse the clear and note the first update of each change
  assign next_update = update_count + 32'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pulse <= 1'b0;
      commit_at <= 32'd0;
      clear_at <= 32'd0;
    end else begin
      clear_pulse <= apply & held_clear;
      if (apply & held_commit) begin
        commit_at <= next_update;
      end
      if (apply & held_clear) begin
        clear_at <= next_update;
      end
    end
  end

  // mark the core fresh until a set arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b1;
    end else if (take_commit) begin
      fresh <= 1'b0;
    end
  end

  // send status reports back to back
  obs_handshake_send u_send_report (
    .clk(clk),
    .rst(rst),
    .peer_rst(ring_rst_seen),
    .start(1'b1),
    .ready(report_launch),
    .busy(),
    .request(report_request),
    .acknowledge(report_acknowledge)
  );

  // sample the report at launch
  // These flip-flops have no reset. A core reset must not change them while
  // the ring may be sampling them, and the ring reads them only after a launch
  // has loaded them.
  always_ff @(posedge clk) begin
    if (report_launch) begin
      report_phase <= update_phase;
      report_commit_held <= held_commit;
      report_clear_held <= held_clear;
      report_fresh <= fresh;
      report_flags <= status_flags;
      report_lags <= status_lags;
      report_update_count <= update_count;
      report_commit_at <= commit_at;
      report_clear_at <= clear_at;
      report_active_enable <= cfg_enable;
      report_active_freq0 <= cfg_freq0;
      report_active_freq1 <= cfg_freq1;
      report_active_load <= cfg_load;
      report_update_cycles <= update_cycles;
      report_phase0 <= {phase0_band1, phase0_band0};
      report_latest_enable <= held_commit ? held_enable : cfg_enable;
      report_latest_freq0 <= held_commit ? held_freq0 : cfg_freq0;
      report_latest_freq1 <= held_commit ? held_freq1 : cfg_freq1;
      report_latest_load <= held_commit ? held_load : cfg_load;
    end
  end

endmodule
