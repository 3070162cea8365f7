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

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    ALIGN,
    PREPARE,
    ITERATE
  } state_t;

  state_t           state;
  logic [30:0]      value;
  logic [4:0]       align;
  logic [4:0]       step;
  logic [15:0]      mantissa;
  logic [17:0]      mantissa3;
  logic [WIDTH-1:0] difference;
  logic [WIDTH-1:0] accept_step;
  logic [WIDTH-1:0] reject_step;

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
          state <= ITERATE;
        end

        ITERATE: begin
          recip <= {recip[15:0], accept};
          if (accept) begin
            difference <= (difference << 2) - accept_step;
            accept_step <= (accept_step << 1) + WIDTH'(mantissa3);
            reject_step <= (accept_step << 1) + WIDTH'(mantissa);
          end else begin
            difference <= (difference << 2) + reject_step;
            accept_step <= (reject_step << 1) - WIDTH'(mantissa);
            reject_step <= (reject_step << 1) - WIDTH'(mantissa3);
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
