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
  localparam int WIDTH = 33;
  localparam int LOW_BITS = 17;

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    ALIGN,
    PREPARE,
    ITERATE
  } state_t;

  state_t            state;
  logic [30:0]       value;
  logic [4:0]        align;
  logic [4:0]        step;
  logic [15:0]       mantissa;
  logic [17:0]       mantissa3;
  logic [WIDTH-1:0]  difference;
  logic [WIDTH-1:0]  accept_step;
  logic [WIDTH-1:0]  reject_step;
  logic              phase;
  logic [LOW_BITS:0] difference_low;
  logic [LOW_BITS:0] accept_low;
  logic [LOW_BITS:0] reject_low;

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
  logic [44:0]       widened;

  assign exponent_next = ($signed({1'b0, length}) - 6'sd15) >>> 1;
  assign widened = {value, 14'b0} >> align;

  // Try one root bit
  // For the root prefix P the trial T is 4 P m + m. The state is the
  // difference D of the remainder and T, so a root bit is the sign of a
  // register. A 1 makes D 4D - (2T + 3m) and a 0 makes it 4D + (2T + m).
  // Both steps are kept as registers that follow the same recurrence, so
  // every update is one add and a select. D stays below 2^32 in magnitude,
  // so its sign is exact in 33 bits, and the steps only need to be right
  // modulo 2^33.
  logic accept;

  assign accept = ~difference[WIDTH-1];

  // Add in two halves
  // Every add of an iteration is split at bit 17 over two cycles, with the
  // low carry registered, because a 33-bit add does not fit one cycle after
  // placement. The operands hold still in between, so the root bit is the
  // same in both cycles. Both outcomes of the root bit are added and the bit
  // selects afterwards, to keep its wide fanout out of the carry chains. A
  // subtraction takes the inverted operand and a carry in of one.
  localparam int HIGH_BITS = WIDTH - LOW_BITS;

  logic [WIDTH-1:0]     shifted_difference;
  logic [WIDTH-1:0]     shifted_accept;
  logic [WIDTH-1:0]     shifted_reject;
  logic [WIDTH-1:0]     wide_mantissa;
  logic [WIDTH-1:0]     wide_mantissa3;
  logic [LOW_BITS:0]    difference_sum;
  logic [LOW_BITS:0]    accept_sum;
  logic [LOW_BITS:0]    reject_sum;
  logic [HIGH_BITS-1:0] difference_high;
  logic [HIGH_BITS-1:0] accept_high;
  logic [HIGH_BITS-1:0] reject_high;

  assign shifted_difference = difference << 2;
  assign shifted_accept = accept_step << 1;
  assign shifted_reject = reject_step << 1;
  assign wide_mantissa = WIDTH'(mantissa);
  assign wide_mantissa3 = WIDTH'(mantissa3);

  // Low halves of both outcomes
  logic [LOW_BITS:0] difference_if_one;
  logic [LOW_BITS:0] difference_if_zero;
  logic [LOW_BITS:0] accept_if_one;
  logic [LOW_BITS:0] accept_if_zero;
  logic [LOW_BITS:0] reject_if_one;
  logic [LOW_BITS:0] reject_if_zero;

  assign difference_if_one = {1'b0, shifted_difference[LOW_BITS-1:0]} + {1'b0, ~accept_step[LOW_BITS-1:0]} + (LOW_BITS + 1)'(1);
  assign difference_if_zero = {1'b0, shifted_difference[LOW_BITS-1:0]} + {1'b0, reject_step[LOW_BITS-1:0]};
  assign accept_if_one = {1'b0, shifted_accept[LOW_BITS-1:0]} + {1'b0, wide_mantissa3[LOW_BITS-1:0]};
  assign accept_if_zero = {1'b0, shifted_reject[LOW_BITS-1:0]} + {1'b0, ~wide_mantissa[LOW_BITS-1:0]} + (LOW_BITS + 1)'(1);
  assign reject_if_one = {1'b0, shifted_accept[LOW_BITS-1:0]} + {1'b0, wide_mantissa[LOW_BITS-1:0]};
  assign reject_if_zero = {1'b0, shifted_reject[LOW_BITS-1:0]} + {1'b0, ~wide_mantissa3[LOW_BITS-1:0]} + (LOW_BITS + 1)'(1);
  assign difference_sum = accept ? difference_if_one : difference_if_zero;
  assign accept_sum = accept ? accept_if_one : accept_if_zero;
  assign reject_sum = accept ? reject_if_one : reject_if_zero;

  // High halves of both outcomes, with the registered low carry
  logic [HIGH_BITS-1:0] difference_high_one;
  logic [HIGH_BITS-1:0] difference_high_zero;
  logic [HIGH_BITS-1:0] accept_high_one;
  logic [HIGH_BITS-1:0] accept_high_zero;
  logic [HIGH_BITS-1:0] reject_high_one;
  logic [HIGH_BITS-1:0] reject_high_zero;

  assign difference_high_one = shifted_difference[WIDTH-1:LOW_BITS] + ~accept_step[WIDTH-1:LOW_BITS] + HIGH_BITS'(difference_low[LOW_BITS]);
  assign difference_high_zero = shifted_difference[WIDTH-1:LOW_BITS] + reject_step[WIDTH-1:LOW_BITS] + HIGH_BITS'(difference_low[LOW_BITS]);
  assign accept_high_one = shifted_accept[WIDTH-1:LOW_BITS] + wide_mantissa3[WIDTH-1:LOW_BITS] + HIGH_BITS'(accept_low[LOW_BITS]);
  assign accept_high_zero = shifted_reject[WIDTH-1:LOW_BITS] + ~wide_mantissa[WIDTH-1:LOW_BITS] + HIGH_BITS'(accept_low[LOW_BITS]);
  assign reject_high_one = shifted_accept[WIDTH-1:LOW_BITS] + wide_mantissa[WIDTH-1:LOW_BITS] + HIGH_BITS'(reject_low[LOW_BITS]);
  assign reject_high_zero = shifted_reject[WIDTH-1:LOW_BITS] + ~wide_mantissa3[WIDTH-1:LOW_BITS] + HIGH_BITS'(reject_low[LOW_BITS]);
  assign difference_high = accept ? difference_high_one : difference_high_zero;
  assign accept_high = accept ? accept_high_one : accept_high_zero;
  assign reject_high = accept ? reject_high_one : reject_high_zero;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      value <= '0;
      align <= '0;
      step <= '0;
      done <= 1'b0;
      exponent <= '0;
      mantissa <= '0;
      mantissa3 <= '0;
      difference <= '0;
      accept_step <= '0;
      reject_step <= '0;
      phase <= 1'b0;
      difference_low <= '0;
      accept_low <= '0;
      reject_low <= '0;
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
          align <= 5'(2 * exponent_next + 14);
          state <= ALIGN;
        end

        ALIGN: begin
          mantissa <= widened[15:0];
          state <= PREPARE;
        end

        PREPARE: begin
          mantissa3 <= {2'b0, mantissa} + {1'b0, mantissa, 1'b0};
          difference <= WIDTH'(17'd1 << 14) - WIDTH'(mantissa);
          accept_step <= WIDTH'({mantissa, 2'b0}) + WIDTH'(mantissa);
          reject_step <= WIDTH'({mantissa, 1'b0}) + WIDTH'(mantissa);
          recip <= '0;
          step <= '0;
          phase <= 1'b0;
          state <= ITERATE;
        end

        ITERATE: begin
          phase <= ~phase;
          if (~phase) begin
            difference_low <= difference_sum;
            accept_low <= accept_sum;
            reject_low <= reject_sum;
          end else begin
            recip <= {recip[15:0], accept};
            difference <= {difference_high, difference_low[LOW_BITS-1:0]};
            accept_step <= {accept_high, accept_low[LOW_BITS-1:0]};
            reject_step <= {reject_high, reject_low[LOW_BITS-1:0]};
            step <= step + 5'd1;
            if (step == 5'(ROOT_BITS - 1)) begin
              done <= 1'b1;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
