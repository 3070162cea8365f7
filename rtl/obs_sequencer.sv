// Update sequencer

module obs_sequencer
  import obs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start_enable,

  input  logic        capture_started,
  input  logic        capture_done,
  input  logic        demux_done,
  input  logic        products_done,
  input  logic        align_done,
  input  logic        accumulate_done,
  input  logic        solver_done,
  input  logic        coef_done,
  input  logic        separation_done,

  output logic        arm,
  output logic        start_front,
  output logic        start_align,
  output logic        start_accumulate,
  output logic        start_solver,
  output logic        start_coef,
  output logic        start_separation,

  output logic        front_active,
  output logic        engine_active,
  output logic        solver_active,
  output logic        back_active,

  output logic [2:0]  phase,
  output logic        update_idle,
  output logic [31:0] update_count,
  output logic [31:0] update_cycles
);

  // The capture's started pulse follows the start edge by this many cycles,
  // and the coefficient unit's done pulse follows the accepting edge by one.
  localparam logic [31:0] START_LATENCY = 32'd1;
  localparam logic [31:0] DONE_LATENCY = 32'd1;

  typedef enum logic [3:0] {
    WAIT,
    CAPTURE,
    DEMUX,
    ALIGN,
    ACCUMULATE,
    SOLVE,
    COEF,
    SEPARATE
  } state_t;

  state_t state;
  logic demux_seen;
  logic products_seen;
  logic [31:0] cycle_count;

  // Front end done when both demux and products are
  logic front_finished;
  assign front_finished = (demux_seen | demux_done) & (products_seen | products_done);

  // State register and start pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT;
      start_front <= 1'b0;
      start_align <= 1'b0;
      start_accumulate <= 1'b0;
      start_solver <= 1'b0;
      start_coef <= 1'b0;
      start_separation <= 1'b0;
      demux_seen <= 1'b0;
      products_seen <= 1'b0;
    end else begin
      start_front <= 1'b0;
      start_align <= 1'b0;
      start_accumulate <= 1'b0;
      start_solver <= 1'b0;
      start_coef <= 1'b0;
      start_separation <= 1'b0;
      case (state)
        WAIT: begin
          if (capture_started) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            state <= DEMUX;
            start_front <= 1'b1;
            demux_seen <= 1'b0;
            products_seen <= 1'b0;
          end
        end
        DEMUX: begin
          if (demux_done) begin
            demux_seen <= 1'b1;
          end
          if (products_done) begin
            products_seen <= 1'b1;
          end
          if (front_finished) begin
            state <= ALIGN;
            start_align <= 1'b1;
          end
        end
        ALIGN: begin
          if (align_done) begin
            state <= ACCUMULATE;
            start_accumulate <= 1'b1;
          end
        end
        ACCUMULATE: begin
          if (accumulate_done) begin
            state <= SOLVE;
            start_solver <= 1'b1;
          end
        end
        SOLVE: begin
          if (solver_done) begin
            state <= COEF;
            start_coef <= 1'b1;
          end
        end
        COEF: begin
          if (coef_done) begin
            state <= SEPARATE;
            start_separation <= 1'b1;
          end
        end
        SEPARATE: begin
          if (separation_done) begin
            state <= WAIT;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  assign arm = (state == WAIT) & start_enable;
  assign update_idle = (state == WAIT);

  // Clock gate enables
  assign front_active = (state == DEMUX);
  assign engine_active = (state == ALIGN) | (state == ACCUMULATE) | (state == SOLVE);
  assign solver_active = (state == SOLVE);
  assign back_active = (state == COEF) | (state == SEPARATE);

  // Reported phase
  always_comb begin
    case (state)
      CAPTURE: phase = PHASE_CAPTURE;
      DEMUX: phase = PHASE_DEMUX;
      ALIGN: phase = PHASE_ALIGN;
      ACCUMULATE: phase = PHASE_ACCUMULATE;
      SOLVE: phase = PHASE_SOLVE;
      COEF: phase = PHASE_COEF;
      SEPARATE: phase = PHASE_SEPARATE;
      default: phase = PHASE_IDLE;
    endcase
  end

  // Count updates and time them
  always_ff @(posedge clk) begin
    if (rst) begin
      update_count <= 32'd0;
      cycle_count <= 32'd0;
      update_cycles <= 32'd0;
    end else begin
      if ((state == WAIT) & capture_started) begin
        update_count <= update_count + 32'd1;
        cycle_count <= START_LATENCY + 32'd1;
      end else begin
        cycle_count <= cycle_count + 32'd1;
      end
      if ((state == COEF) & coef_done) begin
        update_cycles <= cycle_count - DONE_LATENCY;
      end
    end
  end

endmodule
