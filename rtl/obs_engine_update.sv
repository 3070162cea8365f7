// Accumulator read-modify-write

module obs_engine_update
  import obs_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic         in_band,
  input  logic [6:0]   in_entry,
  input  logic [35:0]  in_i,
  input  logic [35:0]  in_q,
  input  logic         in_empty,
  output logic         in_take,

  output logic         busy,
  output logic         event_band,
  output logic         stored,
  output logic         saturated,

  output logic         accumulator_ce,
  output logic         accumulator_we,
  output logic [7:0]   accumulator_addr,
  output logic [127:0] accumulator_wdata,
  input  logic [127:0] accumulator_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    FETCH,
    ADD,
    SATURATE,
    WRITE
  } state_t;

  state_t       state;
  logic [7:0]   row;
  logic         band;
  logic         empty;
  logic         last;
  logic [63:0]  old_i;
  logic [63:0]  old_q;

  // Next entry
  logic         accept;
  logic [7:0]   in_row;

  assign accept = in_valid & ((state == IDLE) | (state == WRITE));
  assign in_row = in_band ? 8'(ENTRIES) + 8'(in_entry) : 8'(in_entry);

  // Add the sums in ADD and clamp them in SATURATE. An empty band adds its
  // lane sum to zero, which cannot overflow, so it needs no read.
  logic [63:0]  added_i;
  logic [63:0]  added_q;
  logic         saturated_i;
  logic         saturated_q;

  obs_engine_sat_add u_add_i (
    .clk(clk),
    .rst(rst),
    .old_sum(old_i),
    .lane_sum(in_i),
    .new_sum(added_i),
    .saturated(saturated_i)
  );

  obs_engine_sat_add u_add_q (
    .clk(clk),
    .rst(rst),
    .old_sum(old_q),
    .lane_sum(in_q),
    .new_sum(added_q),
    .saturated(saturated_q)
  );

  // Sequence and SRAM requests
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      row <= '0;
      band <= 1'b0;
      empty <= 1'b0;
      last <= 1'b0;
      old_i <= '0;
      old_q <= '0;
      accumulator_ce <= 1'b0;
      accumulator_we <= 1'b0;
      accumulator_addr <= '0;
      accumulator_wdata <= '0;
    end else begin
      accumulator_ce <= 1'b0;
      accumulator_we <= 1'b0;
      accumulator_addr <= '0;
      accumulator_wdata <= '0;
      case (state)
        IDLE, WRITE: begin
          if (accept) begin
            state <= READ;
            row <= in_row;
            band <= in_band;
            empty <= in_empty;
            last <= in_entry == 7'(ENTRIES - 1);
            accumulator_ce <= ~in_empty;
            accumulator_addr <= in_empty ? 8'd0 : in_row;
          end else begin
            state <= IDLE;
          end
        end
        READ: begin
          state <= FETCH;
        end
        FETCH: begin
          state <= ADD;
          old_i <= empty ? 64'd0 : accumulator_rdata[127:64];
          old_q <= empty ? 64'd0 : accumulator_rdata[63:0];
        end
        ADD: begin
          state <= SATURATE;
        end
        SATURATE: begin
          state <= WRITE;
          accumulator_ce <= 1'b1;
          accumulator_we <= 1'b1;
          accumulator_addr <= row;
          accumulator_wdata <= {added_i, added_q};
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Release the head once the adders hold its sum
  assign in_take = state == ADD;

  assign busy = state != IDLE;
  assign event_band = band;
  assign stored = (state == WRITE) & last;
  assign saturated = (state == SATURATE) & (saturated_i | saturated_q);

endmodule
