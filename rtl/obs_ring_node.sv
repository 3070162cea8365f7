// Register ring node

module obs_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,

  // ring
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_frame,

  // core reset from the other domain
  input  logic        core_rst,

  // configuration transfer to the core
  output logic        transfer_request,
  output logic        transfer_commit,
  output logic        transfer_clear,
  output logic        transfer_enable,
  output logic [15:0] transfer_freq0,
  output logic [15:0] transfer_freq1,
  output logic [15:0] transfer_load,
  input  logic        transfer_acknowledge,

  // status report from the core
  input  logic        report_request,
  input  logic [2:0]  report_phase,
  input  logic        report_commit_held,
  input  logic        report_clear_held,
  input  logic        report_fresh,
  input  logic [8:0]  report_flags,
  input  logic [15:0] report_lags,
  input  logic [31:0] report_update_count,
  input  logic [31:0] report_commit_at,
  input  logic [31:0] report_clear_at,
  input  logic        report_active_enable,
  input  logic [15:0] report_active_freq0,
  input  logic [15:0] report_active_freq1,
  input  logic [15:0] report_active_load,
  input  logic [31:0] report_update_cycles,
  input  logic [31:0] report_phase0,
  input  logic        report_latest_enable,
  input  logic [15:0] report_latest_freq0,
  input  logic [15:0] report_latest_freq1,
  input  logic [15:0] report_latest_load,
  output logic        report_acknowledge
);

  localparam logic [31:0] ID_VALUE = 32'h0B5A_0001;
  localparam logic [15:0] LOAD_RESET = 16'h0010;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_NCO_FREQ0 = 10'h002;
  localparam logic [9:0] ADDRESS_NCO_FREQ1 = 10'h003;
  localparam logic [9:0] ADDRESS_LOAD = 10'h004;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h008;
  localparam logic [9:0] ADDRESS_RING_STATUS = 10'h009;
  localparam logic [9:0] ADDRESS_STATE = 10'h010;
  localparam logic [9:0] ADDRESS_FLAGS = 10'h011;
  localparam logic [9:0] ADDRESS_LAGS = 10'h012;
  localparam logic [9:0] ADDRESS_UPDATE_COUNT = 10'h013;
  localparam logic [9:0] ADDRESS_COMMIT_AT = 10'h014;
  localparam logic [9:0] ADDRESS_CLEAR_AT = 10'h015;
  localparam logic [9:0] ADDRESS_ACTIVE_CTRL = 10'h016;
  localparam logic [9:0] ADDRESS_ACTIVE_FREQ0 = 10'h017;
  localparam logic [9:0] ADDRESS_ACTIVE_FREQ1 = 10'h018;
  localparam logic [9:0] ADDRESS_ACTIVE_LOAD = 10'h019;
  localparam logic [9:0] ADDRESS_UPDATE_CYCLES = 10'h01A;
  localparam logic [9:0] ADDRESS_PHASE0 = 10'h01B;

  logic        frame_write;
  logic        frame_ack;
  logic [3:0]  frame_hop;
  logic [9:0]  frame_address;
  logic [15:0] write_value;
  logic        perform;
  logic        write_strobe;
  logic [31:0] read_data;
  logic [47:0] next_frame;

  logic        write_ctrl;
  logic        write_freq0;
  logic        write_freq1;
  logic        write_load;
  logic        commit_write;
  logic        clear_write;

  logic        ctrl_enable;
  logic [15:0] nco_freq0;
  logic [15:0] nco_freq1;
  logic [15:0] load;
  logic        next_enable;
  logic [15:0] next_freq0;
  logic [15:0] next_freq1;
  logic [15:0] next_load;
  logic        written_ctrl;
  logic        written_freq0;
  logic        written_freq1;
  logic        written_load;

  logic        committed_enable;
  logic [15:0] committed_freq0;
  logic [15:0] committed_freq1;
  logic [15:0] committed_load;
  logic        commit_pending;
  logic        clear_pending;
  logic        commit_deferred;
  logic        reload_pending;
  logic        reload_end;
  logic        reload_finish;
  logic        reload_cancel;
  logic        snapshot;

  logic        core_rst_seen;
  logic        transfer_start;
  logic        transfer_ready;
  logic        transfer_busy;
  logic        launch;
  logic        report_arrived;

  logic [2:0]  status_phase;
  logic        status_commit_held;
  logic        status_clear_held;
  logic        status_fresh;
  logic [8:0]  status_flags;
  logic [15:0] status_lags;
  logic [31:0] status_update_count;
  logic [31:0] status_commit_at;
  logic [31:0] status_clear_at;
  logic        status_active_enable;
  logic [15:0] status_active_freq0;
  logic [15:0] status_active_freq1;
  logic [15:0] status_active_load;
  logic [31:0] status_update_cycles;
  logic [31:0] status_phase0;

  // split the incoming frame
  assign frame_write = ring_in_frame[47];
  assign frame_ack = ring_in_frame[46];
  assign frame_hop = ring_in_frame[45:42];
  assign frame_address = ring_in_frame[41:32];
  assign write_value = ring_in_frame[15:0];

  // perform frames addressed to this node
  assign perform = ring_in_valid & ~frame_ack & (frame_hop == 4'd0);
  assign write_strobe = perform & frame_write;

  assign write_ctrl = write_strobe & (frame_address == ADDRESS_CTRL);
  assign write_freq0 = write_strobe & (frame_address == ADDRESS_NCO_FREQ0);
  assign write_freq1 = write_strobe & (frame_address == ADDRESS_NCO_FREQ1);
  assign write_load = write_strobe & (frame_address == ADDRESS_LOAD);
  assign commit_write = write_strobe & (frame_address == ADDRESS_COMMIT) & write_value[0];
  assign clear_write = write_strobe & (frame_address == ADDRESS_COMMIT) & write_value[1];

  // select the read data
  always_comb begin
    read_data = 32'd0;
    case (frame_address)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_CTRL: read_data = {31'd0, ctrl_enable};
      ADDRESS_NCO_FREQ0: read_data = {16'd0, nco_freq0};
      ADDRESS_NCO_FREQ1: read_data = {16'd0, nco_freq1};
      ADDRESS_LOAD: read_data = {16'd0, load};
      ADDRESS_RING_STATUS: read_data = {30'd0, reload_pending, commit_pending | clear_pending | transfer_busy};
      ADDRESS_STATE: read_data = {26'd0, status_fresh, status_clear_held, status_commit_held, status_phase};
      ADDRESS_FLAGS: read_data = {23'd0, status_flags};
      ADDRESS_LAGS: read_data = {16'd0, status_lags};
      ADDRESS_UPDATE_COUNT: read_data = status_update_count;
      ADDRESS_COMMIT_AT: read_data = status_commit_at;
      ADDRESS_CLEAR_AT: read_data = status_clear_at;
      ADDRESS_ACTIVE_CTRL: read_data = {31'd0, status_active_enable};
      ADDRESS_ACTIVE_FREQ0: read_data = {16'd0, status_active_freq0};
      ADDRESS_ACTIVE_FREQ1: read_data = {16'd0, status_active_freq1};
      ADDRESS_ACTIVE_LOAD: read_data = {16'd0, status_active_load};
      ADDRESS_UPDATE_CYCLES: read_data = status_update_cycles;
      ADDRESS_PHASE0: read_data = status_phase0;
      default: read_data = 32'd0;
    endcase
  end

  // build the outgoing frame
  always_comb begin
    next_frame = ring_in_frame;
    if (perform) begin
      next_frame[46] = 1'b1;
      if (~frame_write) begin
        next_frame[31:0] = read_data;
      end
    end else if (frame_hop != 4'd0) begin
      next_frame[45:42] = frame_hop - 4'd1;
    end
  end

  // register the ring output
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_frame <= 48'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_frame <= next_frame;
      end
    end
  end

  // end the reload on the first report after the ring reset
  // A fresh core has been reset as well, so the ring keeps its own values and
  // sends them instead.
  assign reload_end = report_arrived & reload_pending;
  assign reload_finish = reload_end & ~report_fresh;
  assign reload_cancel = reload_end & report_fresh;

  // form the next configuration values
  // A ring write wins over the reload, and a field written since the ring
  // reset is never reloaded.
  always_comb begin
    next_enable = ctrl_enable;
    next_freq0 = nco_freq0;
    next_freq1 = nco_freq1;
    next_load = load;
    if (write_ctrl) begin
      next_enable = write_value[0];
    end else if (reload_finish & ~written_ctrl) begin
      next_enable = report_latest_enable;
    end
    if (write_freq0) begin
      next_freq0 = write_value[15:0];
    end else if (reload_finish & ~written_freq0) begin
      next_freq0 = report_latest_freq0;
    end
    if (write_freq1) begin
      next_freq1 = write_value[15:0];
    end else if (reload_finish & ~written_freq1) begin
      next_freq1 = report_latest_freq1;
    end
    if (write_load) begin
      next_load = write_value[15:0];
    end else if (reload_finish & ~written_load) begin
      next_load = report_latest_load;
    end
  end

  // store the configuration registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl_enable <= 1'b0;
      nco_freq0 <= 16'd0;
      nco_freq1 <= 16'd0;
      load <= LOAD_RESET;
      written_ctrl <= 1'b0;
      written_freq0 <= 1'b0;
      written_freq1 <= 1'b0;
      written_load <= 1'b0;
    end else begin
      ctrl_enable <= next_enable;
      nco_freq0 <= next_freq0;
      nco_freq1 <= next_freq1;
      load <= next_load;
      written_ctrl <= written_ctrl | write_ctrl;
      written_freq0 <= written_freq0 | write_freq0;
      written_freq1 <= written_freq1 | write_freq1;
      written_load <= written_load | write_load;
    end
  end

  // take the committed set
  // A commit written during the reload takes its set when the reload ends, so
  // that fields not written since the ring reset carry the core's values.
  assign snapshot = (commit_write & ~reload_pending) | (reload_end & (commit_deferred | commit_write));

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      committed_enable <= 1'b0;
      committed_freq0 <= 16'd0;
      committed_freq1 <= 16'd0;
      committed_load <= LOAD_RESET;
    end else if (snapshot) begin
      committed_enable <= next_enable;
      committed_freq0 <= next_freq0;
      committed_freq1 <= next_freq1;
      committed_load <= next_load;
    end else if (reload_finish) begin
      committed_enable <= report_latest_enable;
      committed_freq0 <= report_latest_freq0;
      committed_freq1 <= report_latest_freq1;
      committed_load <= report_latest_load;
    end
  end

  // track the reload and the waiting requests
  // A core reset seen here arms a commit, so the core gets the committed set
  // as soon as it leaves reset.
  assign transfer_start = (commit_pending | clear_pending) & ~reload_pending;
  assign launch = transfer_start & transfer_ready;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      reload_pending <= 1'b1;
      commit_deferred <= 1'b0;
      commit_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (reload_end) begin
        reload_pending <= 1'b0;
      end
      if (reload_end) begin
        commit_deferred <= 1'b0;
      end else if (commit_write & reload_pending) begin
        commit_deferred <= 1'b1;
      end
      if (commit_write | core_rst_seen | reload_cancel) begin
        commit_pending <= 1'b1;
      end else if (launch) begin
        commit_pending <= 1'b0;
      end
      if (clear_write) begin
        clear_pending <= 1'b1;
      end else if (launch) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // see the core reset
  // The copy starts at 0 after a ring reset, because a 1 would arm a resend
  // of the reloaded set and move COMMIT_AT. Nothing can be sent or received
  // in the two cycles it takes to see a real core reset, since the reload is
  // outstanding and the core has dropped its request.
  obs_sync_bit #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_sync_core_reset (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(core_rst),
    .q(core_rst_seen)
  );

  // send commits and clears
  obs_handshake_send u_send_transfer (
    .clk(ring_clk),
    .rst(ring_rst),
    .peer_rst(core_rst_seen),
    .start(transfer_start),
    .ready(transfer_ready),
    .busy(transfer_busy),
    .request(transfer_request),
    .acknowledge(transfer_acknowledge)
  );

  // hold the transfer data until the next launch
  // These flip-flops have no reset. A reset of this side must not change them
  // while the core may be sampling them, and the core reads them only after a
  // launch has loaded them.
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      transfer_commit <= commit_pending;
      transfer_clear <= clear_pending;
      transfer_enable <= committed_enable;
      transfer_freq0 <= committed_freq0;
      transfer_freq1 <= committed_freq1;
      transfer_load <= committed_load;
    end
  end

  // receive the status reports
  obs_handshake_receive u_receive_report (
    .clk(ring_clk),
    .rst(ring_rst),
    .peer_rst(core_rst_seen),
    .request(report_request),
    .acknowledge(report_acknowledge),
    .arrived(report_arrived)
  );

  // copy the status
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_phase <= 3'd0;
      status_commit_held <= 1'b0;
      status_clear_held <= 1'b0;
      status_fresh <= 1'b0;
      status_flags <= 9'd0;
      status_lags <= 16'd0;
      status_update_count <= 32'd0;
      status_commit_at <= 32'd0;
      status_clear_at <= 32'd0;
      status_active_enable <= 1'b0;
      status_active_freq0 <= 16'd0;
      status_active_freq1 <= 16'd0;
      status_active_load <= 16'd0;
      status_update_cycles <= 32'd0;
      status_phase0 <= 32'd0;
    end else if (report_arrived) begin
      status_phase <= report_phase;
      status_commit_held <= report_commit_held;
      status_clear_held <= report_clear_held;
      status_fresh <= report_fresh;
      status_flags <= report_flags;
      status_lags <= report_lags;
      status_update_count <= report_update_count;
      status_commit_at <= report_commit_at;
      status_clear_at <= report_clear_at;
      status_active_enable <= report_active_enable;
      status_active_freq0 <= report_active_freq0;
      status_active_freq1 <= report_active_freq1;
      status_active_load <= report_active_load;
      status_update_cycles <= report_update_cycles;
      status_phase0 <= report_phase0;
    end
  end

endmodule
