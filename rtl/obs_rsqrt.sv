// Reciprocal square root

module obs_rsqrt (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [30:0] pivot,
  output logic        done,
  output logic [16:0] recip,
  output logic [4:0]  exponent
);

  localparam int ROOT_BITS = 17;

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    PREPARE,
    ITERATE
  } state_t;

  state_t      state;
  logic [30:0] value;
  logic [4:0]  step;
  logic [15:0] mantissa;
  logic [17:0] mantissa3;
  logic [33:0] remainder;
  logic [33:0] trial;

  // Find the bit length of the pivot
  logic [4:0] length;

  always_comb begin
    length = '0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (value[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
  end

  // Choose the exponent that brings the mantissa into [2^14, 2^16)
  logic signed [5:0] exponent_next;
  logic [4:0]        align;
  logic [44:0]       widened;
  logic [15:0]       mantissa_next;

  assign exponent_next = ($signed({1'b0, length}) - 6'sd15) >>> 1;
  assign align = 5'(2 * exponent_next + 14);
  assign widened = {value, 14'b0} >> align;
  assign mantissa_next = widened[15:0];

  // Try one root bit
  // The trial value is 4 P m + m for the root prefix P, so both of its
  // successors are formed from the old trial without a multiplier.
  logic [34:0] difference;
  logic        accept;
  logic [33:0] trial_set;
  logic [33:0] trial_clear;

  assign difference = {1'b0, remainder} - {1'b0, trial};
  assign accept = ~difference[34];
  assign trial_set = {trial[32:0], 1'b0} + 34'(mantissa3);
  assign trial_clear = {trial[32:0], 1'b0} - 34'(mantissa);

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      value <= '0;
      step <= '0;
      done <= 1'b0;
      exponent <= '0;
      mantissa <= '0;
      mantissa3 <= '0;
      remainder <= '0;
      trial <= '0;
      recip <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            value <= pivot;
            state <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          exponent <= exponent_next[4:0];
          mantissa <= mantissa_next;
          state <= PREPARE;
        end

        PREPARE: begin
          mantissa3 <= {2'b0, mantissa} + {1'b0, mantissa, 1'b0};
          remainder <= 34'd1 << 14;
          trial <= 34'(mantissa);
          recip <= '0;
          step <= '0;
          state <= ITERATE;
        end

        ITERATE: begin
          recip <= {recip[15:0], accept};
          if (accept) begin
            remainder <= {difference[31:0], 2'b0};
            trial <= trial_set;
          end else begin
            remainder <= {remainder[31:0], 2'b0};
            trial <= trial_clear;
          end
          step <= step + 5'd1;
          if (step == 5'(ROOT_BITS - 1)) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
