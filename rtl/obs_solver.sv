// Least-squares solver

module obs_solver
  import obs_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          start,
  output logic          done,
  input  logic [15:0]   load,
  output logic [1535:0] coef,
  output logic          pivot0,
  output logic          pivot1,

  output logic          accumulator_ce,
  output logic          accumulator_we,
  output logic [7:0]    accumulator_addr,
  output logic [127:0]  accumulator_wdata,
  input  logic [127:0]  accumulator_rdata,

  output logic          working_ce,
  output logic          working_we,
  output logic [6:0]    working_addr,
  output logic [63:0]   working_wdata,
  input  logic [63:0]   working_rdata,

  output logic          sol_valid,
  output logic          sol_first,
  output logic          sol_last,
  output logic [31:0]   sol_a,
  output logic [31:0]   sol_b,
  output logic [35:0]   sol_init_i,
  output logic [35:0]   sol_init_q,
  input  logic          sol_result_valid,
  input  logic [35:0]   sol_result_i,
  input  logic [35:0]   sol_result_q
);

  // Working SRAM rows
  // Row e below 78 belongs to the upper-triangle entry (j, k) in the
  // accumulator's order. It holds A[j][k] after the load and L[k][j] once
  // column j is factored. The diagonal row of column j then holds R_j in bits
  // 16:0 and e_j in bits 36:32. Rows 78 to 89 hold w, then z, then c, each
  // overwritten in place. The diagonal row of column j + 1 is 12 - j rows
  // after that of column j, so pivot_row and recip_row step with column and
  // row instead of a table lookup, which would sit in the counters'
  // next-state logic.
  localparam logic [6:0] VECTOR_ROW = 7'd78;
  localparam logic [7:0] BAND_ROWS = 8'd90;
  localparam logic [3:0] LAST = 4'd11;
  localparam logic [6:0] PRODUCT_SHIFT = 7'd20;

  typedef enum logic [4:0] {
    IDLE,
    DIAGONAL,
    DIAGONAL_DRAIN,
    MATRIX,
    MATRIX_DRAIN,
    RIGHT_SIDE,
    RIGHT_SIDE_DRAIN,
    PIVOT,
    PIVOT_WAIT,
    ROOT,
    COLUMN,
    COLUMN_WAIT,
    FORWARD,
    FORWARD_WAIT,
    BACK,
    BACK_WAIT,
    OUTPUT,
    OUTPUT_DRAIN,
    FAIL,
    NEXT_BAND
  } state_t;

  typedef enum logic [1:0] {
    MODE_PIVOT,
    MODE_COLUMN,
    MODE_FORWARD,
    MODE_BACK
  } mode_t;

  // Working read slots, also the tags of the reads in flight
  typedef enum logic [2:0] {
    SLOT_INIT,
    SLOT_RECIP,
    SLOT_FIRST,
    SLOT_SECOND,
    SLOT_SQUARE,
    SLOT_EMPTY,
    SLOT_COEF
  } slot_t;

  // Accumulator read tags
  typedef enum logic [1:0] {
    READ_DIAGONAL,
    READ_VECTOR,
    READ_SCALE
  } read_t;

  function automatic logic [5:0] bit_length(input logic [31:0] value);
    bit_length = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        bit_length = 6'(bit_index + 1);
      end
    end
  endfunction

  state_t      state;
  mode_t       mode;
  logic        band;
  logic [3:0]  column;
  logic [3:0]  row;
  logic [3:0]  beat;
  logic [3:0]  beats;
  slot_t       slot;
  logic [6:0]  operand_a;
  logic [6:0]  operand_b;
  logic [2:0]  spacing;
  logic [6:0]  entry;
  logic [3:0]  partner;
  logic        part;
  logic [6:0]  column_row;
  logic [6:0]  pivot_row;
  logic [6:0]  recip_row;
  logic [6:0]  column_end;
  logic [4:0]  column_shift [12];
  logic [5:0]  common_shift;

  // Accumulator read pipeline
  logic        read1_valid;
  read_t       read1_kind;
  logic        read1_part;
  logic [3:0]  read1_column;
  logic [6:0]  read1_entry;
  logic [6:0]  read1_shift;
  logic        read2_valid;
  read_t       read2_kind;
  logic        read2_part;
  logic [3:0]  read2_column;
  logic [6:0]  read2_entry;
  logic [6:0]  read2_shift;
  logic        read3_valid;
  read_t       read3_kind;
  logic        read3_part;
  logic [3:0]  read3_column;
  logic [6:0]  read3_entry;
  logic [6:0]  read3_shift;
  logic        read4_valid;
  read_t       read4_kind;
  logic [3:0]  read4_column;
  logic [4:0]  read4_shift;
  logic [5:0]  length_low;
  logic [5:0]  length_high;
  logic [6:0]  length;
  logic        needed_valid;
  logic [7:0]  needed;

  // Working read pipeline
  logic        tag1_valid;
  slot_t       tag1_slot;
  logic        tag1_first;
  logic        tag1_last;
  logic        tag1_part;
  logic        tag2_valid;
  slot_t       tag2_slot;
  logic        tag2_first;
  logic        tag2_last;
  logic        tag2_part;
  logic        tag3_valid;
  slot_t       tag3_slot;
  logic        tag3_first;
  logic        tag3_last;
  logic        tag3_part;
  logic [3:0]  tag1_column;
  logic [3:0]  tag2_column;
  logic [3:0]  tag3_column;
  logic [6:0]  tag3_shift;
  logic [15:0] word_high;
  logic [16:0] word_low;

  // Results
  logic               result_valid;
  logic signed [31:0] lane_i;
  logic signed [31:0] lane_q;
  logic [31:0]        held_a;
  logic               held_carry;
  logic [16:0]        recip;
  logic [4:0]         exponent;
  logic               root_done;
  logic [16:0]        root_recip;
  logic [4:0]         root_exponent;
  logic               product_valid;
  logic               product_part;
  logic signed [49:0] product;

  // Scaler and its destination
  logic        scale_valid;
  logic [31:0] scale_result;
  logic        scale0_valid;
  logic        scale0_coef;
  logic        scale0_part;
  logic [6:0]  scale0_index;
  logic        scale1_valid;
  logic        scale1_coef;
  logic        scale1_part;
  logic [6:0]  scale1_index;
  logic        scale2_valid;
  logic        scale2_coef;
  logic        scale2_part;
  logic [6:0]  scale2_index;
  logic        scale3_coef;
  logic        scale3_part;
  logic [6:0]  scale3_index;
  logic [15:0] scale_held;
  logic        scale_write;

  assign scale_write = scale_valid & ~scale3_coef & scale3_part;

  // Dot product issue
  // A beat that ends a dot product waits until five cycles have passed since
  // the previous one, because the multiplier takes a new numerator at most
  // every fifth cycle and the lane latency is fixed.
  logic       issue_state;
  logic       slot_beat;
  logic       beat_last;
  logic       write_now;
  logic       slot_go;
  logic       init_gap;
  logic [6:0] init_row;
  logic [6:0] slot_row;
  slot_t      beat_slot;
  logic [3:0] triangle_step;

  assign issue_state = (state == PIVOT) | (state == COLUMN) | (state == FORWARD) | (state == BACK);
  assign slot_beat = (slot == SLOT_SECOND) | (slot == SLOT_SQUARE) | (slot == SLOT_EMPTY);
  assign beat_last = (slot == SLOT_EMPTY) | (beat == beats - 4'd1);
  assign slot_go = issue_state & ~write_now & ~init_gap & ~(slot_beat & beat_last & (spacing != 3'd4));
  assign triangle_step = LAST - beat;

  always_comb begin
    case (mode)
      MODE_PIVOT: init_row = pivot_row;
      MODE_COLUMN: init_row = pivot_row + 7'(row - column);
      default: init_row = VECTOR_ROW + 7'(row);
    endcase
  end

  always_comb begin
    case (slot)
      SLOT_INIT: slot_row = init_row;
      SLOT_RECIP: slot_row = recip_row;
      SLOT_SECOND: slot_row = operand_b;
      default: slot_row = operand_a;
    endcase
  end

  // A dot product over no terms still sends one beat of zeros, so every
  // numerator and pivot comes back through the lane.
  always_comb begin
    if (beats == 4'd0) begin
      beat_slot = SLOT_EMPTY;
    end else if (mode == MODE_PIVOT) begin
      beat_slot = SLOT_SQUARE;
    end else begin
      beat_slot = SLOT_FIRST;
    end
  end

  // Accumulator reads of the load passes
  // Scaled entries are read twice, I part first, because one scaler serves
  // both parts. A cross vector entry carries its own column shift, which
  // sets the common shift.
  logic       read_now;
  read_t      read_kind;
  logic [6:0] read_shift;
  logic [6:0] read_entry;
  logic [5:0] pair_shift;
  logic [6:0] right_shift;

  assign read_now = (state == DIAGONAL) | (state == MATRIX) | (state == RIGHT_SIDE);
  assign pair_shift = 6'(column_shift[column]) + 6'(column_shift[partner]);
  assign right_shift = 7'(column_shift[column]) + 7'(common_shift);

  always_comb begin
    read_kind = READ_SCALE;
    read_shift = right_shift;
    read_entry = VECTOR_ROW + 7'(column);
    if (state == DIAGONAL) begin
      read_kind = READ_DIAGONAL;
      read_entry = pivot_row;
    end else if (state == MATRIX) begin
      read_entry = entry;
      read_shift = 7'(pair_shift);
      if (entry >= VECTOR_ROW) begin
        read_kind = READ_VECTOR;
        read_shift = 7'(column_shift[column]);
      end
    end
  end

  // Rows of column j and of row i in the upper triangle
  logic [6:0] column_rows;
  logic [6:0] row_rows;

  assign column_rows = 7'(4'd12 - column);
  assign row_rows = 7'(4'd12 - row);

  // Main sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      mode <= MODE_PIVOT;
      band <= 1'b0;
      column <= '0;
      pivot_row <= '0;
      row <= '0;
      recip_row <= '0;
      column_end <= '0;
      beat <= '0;
      beats <= '0;
      slot <= SLOT_INIT;
      operand_a <= '0;
      operand_b <= '0;
      entry <= '0;
      partner <= '0;
      part <= 1'b0;
      column_row <= '0;
      done <= 1'b0;
      pivot0 <= 1'b0;
      pivot1 <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            band <= 1'b0;
            column <= '0;
            pivot_row <= '0;
            pivot0 <= 1'b0;
            pivot1 <= 1'b0;
            state <= DIAGONAL;
          end
        end

        // Column shifts from the diagonal
        DIAGONAL: begin
          column <= column + 4'd1;
          pivot_row <= pivot_row + column_rows;
          if (column == LAST) begin
            state <= DIAGONAL_DRAIN;
          end
        end

        DIAGONAL_DRAIN: begin
          if (~read1_valid & ~read2_valid & ~read3_valid & ~read4_valid) begin
            entry <= '0;
            column <= '0;
            partner <= '0;
            part <= 1'b0;
            state <= MATRIX;
          end
        end

        // Scaled matrix, and the common shift of the cross vector
        MATRIX: begin
          part <= ~part & (entry < VECTOR_ROW);
          if (part | (entry >= VECTOR_ROW)) begin
            entry <= entry + 7'd1;
            if (entry == VECTOR_ROW - 7'd1) begin
              column <= '0;
            end else if (entry >= VECTOR_ROW) begin
              column <= column + 4'd1;
            end else if (partner == LAST) begin
              column <= column + 4'd1;
              partner <= column + 4'd1;
            end else begin
              partner <= partner + 4'd1;
            end
            if (entry == 7'(ENTRIES - 1)) begin
              state <= MATRIX_DRAIN;
            end
          end
        end

        MATRIX_DRAIN: begin
          if (~read1_valid & ~read2_valid & ~read3_valid & ~read4_valid & ~needed_valid & ~scale0_valid & ~scale1_valid & ~scale2_valid & ~scale_valid) begin
            column <= '0;
            part <= 1'b0;
            state <= RIGHT_SIDE;
          end
        end

        // Scaled right-hand side
        RIGHT_SIDE: begin
          part <= ~part;
          if (part) begin
            column <= column + 4'd1;
            if (column == LAST) begin
              state <= RIGHT_SIDE_DRAIN;
            end
          end
        end

        RIGHT_SIDE_DRAIN: begin
          if (~read1_valid & ~read2_valid & ~read3_valid & ~scale0_valid & ~scale1_valid & ~scale2_valid & ~scale_valid) begin
            column <= '0;
            pivot_row <= '0;
            mode <= MODE_PIVOT;
            slot <= SLOT_INIT;
            beat <= '0;
            beats <= '0;
            operand_a <= '0;
            state <= PIVOT;
          end
        end

        // Pivot of one column
        PIVOT: begin
          if (slot_go) begin
            case (slot)
              SLOT_INIT: begin
                slot <= beat_slot;
              end
              SLOT_SQUARE: begin
                beat <= beat + 4'd1;
                operand_a <= operand_a + 7'(triangle_step);
                if (beat_last) begin
                  state <= PIVOT_WAIT;
                end
              end
              default: begin
                state <= PIVOT_WAIT;
              end
            endcase
          end
        end

        PIVOT_WAIT: begin
          if (result_valid) begin
            if (lane_i[31]) begin
              state <= ROOT;
            end else begin
              state <= FAIL;
            end
          end
        end

        ROOT: begin
          if (root_done) begin
            if (column == LAST) begin
              mode <= MODE_FORWARD;
              row <= '0;
              recip_row <= '0;
              beats <= '0;
              operand_a <= '0;
              operand_b <= VECTOR_ROW;
              state <= FORWARD;
            end else begin
              mode <= MODE_COLUMN;
              row <= column + 4'd1;
              beats <= column;
              operand_a <= 7'(column);
              operand_b <= 7'(column) + 7'd1;
              column_row <= pivot_row + 7'd1;
              column_end <= pivot_row + 7'(LAST - column);
              state <= COLUMN;
            end
            slot <= SLOT_INIT;
            beat <= '0;
          end
        end

        // Numerators of the column below the pivot
        COLUMN: begin
          if (slot_go) begin
            case (slot)
              SLOT_INIT: begin
                slot <= beat_slot;
              end
              SLOT_FIRST: begin
                slot <= SLOT_SECOND;
              end
              default: begin
                if (beat_last) begin
                  slot <= SLOT_INIT;
                  beat <= '0;
                  operand_a <= 7'(column);
                  operand_b <= 7'(row) + 7'd1;
                  row <= row + 4'd1;
                  if (row == LAST) begin
                    state <= COLUMN_WAIT;
                  end
                end else begin
                  slot <= SLOT_FIRST;
                  beat <= beat + 4'd1;
                  operand_a <= operand_a + 7'(triangle_step);
                  operand_b <= operand_b + 7'(triangle_step);
                end
              end
            endcase
          end
          if (product_valid & product_part) begin
            column_row <= column_row + 7'd1;
          end
        end

        COLUMN_WAIT: begin
          if (product_valid & product_part) begin
            column_row <= column_row + 7'd1;
          end
          if (scale_write & (scale3_index == column_end)) begin
            column <= column + 4'd1;
            pivot_row <= pivot_row + column_rows;
            beats <= column + 4'd1;
            operand_a <= 7'(column) + 7'd1;
            mode <= MODE_PIVOT;
            slot <= SLOT_INIT;
            beat <= '0;
            state <= PIVOT;
          end
        end

        // Forward substitution, one row at a time
        FORWARD: begin
          if (slot_go) begin
            case (slot)
              SLOT_INIT: begin
                slot <= SLOT_RECIP;
              end
              SLOT_RECIP: begin
                slot <= beat_slot;
              end
              SLOT_FIRST: begin
                slot <= SLOT_SECOND;
              end
              SLOT_SECOND: begin
                slot <= SLOT_FIRST;
                beat <= beat + 4'd1;
                operand_a <= operand_a + 7'(triangle_step);
                operand_b <= operand_b + 7'd1;
                if (beat_last) begin
                  state <= FORWARD_WAIT;
                end
              end
              default: begin
                state <= FORWARD_WAIT;
              end
            endcase
          end
        end

        FORWARD_WAIT: begin
          if (scale_write) begin
            slot <= SLOT_INIT;
            beat <= '0;
            if (row == LAST) begin
              mode <= MODE_BACK;
              beats <= '0;
              state <= BACK;
            end else begin
              row <= row + 4'd1;
              recip_row <= recip_row + row_rows;
              beats <= row + 4'd1;
              operand_a <= 7'(row) + 7'd1;
              operand_b <= VECTOR_ROW;
              state <= FORWARD;
            end
          end
        end

        // Back substitution, last row first
        BACK: begin
          if (slot_go) begin
            case (slot)
              SLOT_INIT: begin
                slot <= SLOT_RECIP;
              end
              SLOT_RECIP: begin
                slot <= beat_slot;
              end
              SLOT_FIRST: begin
                slot <= SLOT_SECOND;
              end
              SLOT_SECOND: begin
                slot <= SLOT_FIRST;
                beat <= beat + 4'd1;
                operand_a <= operand_a + 7'd1;
                operand_b <= operand_b + 7'd1;
                if (beat_last) begin
                  state <= BACK_WAIT;
                end
              end
              default: begin
                state <= BACK_WAIT;
              end
            endcase
          end
        end

        BACK_WAIT: begin
          if (scale_write) begin
            slot <= SLOT_INIT;
            beat <= '0;
            if (row == 4'd0) begin
              column <= '0;
              part <= 1'b0;
              state <= OUTPUT;
            end else begin
              row <= row - 4'd1;
              recip_row <= recip_row + 7'(row) - 7'd13;
              beats <= LAST - row + 4'd1;
              operand_a <= recip_row + 7'(row) - 7'd12;
              operand_b <= VECTOR_ROW + 7'(row);
              state <= BACK;
            end
          end
        end

        // Coefficients in Q8.24, each row read once per part
        OUTPUT: begin
          part <= ~part;
          if (part) begin
            column <= column + 4'd1;
            if (column == LAST) begin
              state <= OUTPUT_DRAIN;
            end
          end
        end

        OUTPUT_DRAIN: begin
          if (~tag1_valid & ~tag2_valid & ~tag3_valid & ~scale0_valid & ~scale1_valid & ~scale2_valid & ~scale_valid) begin
            state <= NEXT_BAND;
          end
        end

        FAIL: begin
          if (band) begin
            pivot1 <= 1'b1;
          end else begin
            pivot0 <= 1'b1;
          end
          state <= NEXT_BAND;
        end

        NEXT_BAND: begin
          column <= '0;
          pivot_row <= '0;
          if (band) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            band <= 1'b1;
            state <= DIAGONAL;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold back a beat that directly follows its initial word
  // The initial value is placed three cycles after its word, and a beat
  // issued right behind the word would reach the lane a cycle earlier. A
  // square or empty beat that directly follows the initial word therefore
  // waits one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_gap <= 1'b0;
    end else begin
      init_gap <= slot_go & (slot == SLOT_INIT) & ((mode == MODE_PIVOT) | (beats == 4'd0));
    end
  end

  // Spacing of the last beats
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= 3'd4;
    end else if (slot_go & slot_beat & beat_last) begin
      spacing <= '0;
    end else if (spacing != 3'd4) begin
      spacing <= spacing + 3'd1;
    end
  end

  // Accumulator requests
  logic [7:0] read_row;

  assign read_row = band ? 8'(read_entry) + BAND_ROWS : 8'(read_entry);
  assign accumulator_we = 1'b0;
  assign accumulator_wdata = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator_ce <= 1'b0;
      accumulator_addr <= '0;
      read1_valid <= 1'b0;
      read1_kind <= READ_DIAGONAL;
      read1_part <= 1'b0;
      read1_column <= '0;
      read1_entry <= '0;
      read1_shift <= '0;
    end else begin
      accumulator_ce <= read_now;
      accumulator_addr <= read_now ? read_row : '0;
      read1_valid <= read_now;
      read1_kind <= read_kind;
      read1_part <= part;
      read1_column <= column;
      read1_entry <= read_entry;
      read1_shift <= read_shift;
    end
  end

  // Accumulator data
  // The read data is registered before any logic, because the SRAM output
  // arrives late in the cycle. A scaled read keeps its part, and a diagonal
  // or cross vector read keeps the magnitude whose bit length it needs.
  logic [63:0] sum_i;
  logic [63:0] sum_q;
  logic [63:0] diagonal_positive;
  logic [63:0] vector_magnitude;
  logic [63:0] sum_word;

  assign sum_i = accumulator_rdata[127:64];
  assign sum_q = accumulator_rdata[63:0];
  assign diagonal_positive = sum_i[63] ? '0 : sum_i;
  assign vector_magnitude = (sum_i ^ {64{sum_i[63]}}) | (sum_q ^ {64{sum_q[63]}});

  always_ff @(posedge clk) begin
    if (rst) begin
      read2_valid <= 1'b0;
      read2_kind <= READ_DIAGONAL;
      read2_part <= 1'b0;
      read2_column <= '0;
      read2_entry <= '0;
      read2_shift <= '0;
      read3_valid <= 1'b0;
      read3_kind <= READ_DIAGONAL;
      read3_part <= 1'b0;
      read3_column <= '0;
      read3_entry <= '0;
      read3_shift <= '0;
      sum_word <= '0;
    end else begin
      read2_valid <= read1_valid;
      read2_kind <= read1_kind;
      read2_part <= read1_part;
      read2_column <= read1_column;
      read2_entry <= read1_entry;
      read2_shift <= read1_shift;
      read3_valid <= read2_valid;
      read3_kind <= read2_kind;
      read3_part <= read2_part;
      read3_column <= read2_column;
      read3_entry <= read2_entry;
      read3_shift <= read2_shift;
      if (read2_valid) begin
        case (read2_kind)
          READ_DIAGONAL: sum_word <= diagonal_positive;
          READ_VECTOR: sum_word <= vector_magnitude;
          default: sum_word <= read2_part ? sum_q : sum_i;
        endcase
      end
    end
  end

  // Bit length of a diagonal or cross vector entry
  // Each half of the word is measured on its own and the two lengths are
  // joined by the stage that uses them.
  always_ff @(posedge clk) begin
    if (rst) begin
      read4_valid <= 1'b0;
      read4_kind <= READ_DIAGONAL;
      read4_column <= '0;
      read4_shift <= '0;
      length_low <= '0;
      length_high <= '0;
    end else begin
      read4_valid <= read3_valid & (read3_kind != READ_SCALE);
      read4_kind <= read3_kind;
      read4_column <= read3_column;
      read4_shift <= read3_shift[4:0];
      if (read3_valid & (read3_kind != READ_SCALE)) begin
        length_low <= bit_length(sum_word[31:0]);
        length_high <= bit_length(sum_word[63:32]);
      end
    end
  end

  assign length = (length_high != 6'd0) ? 7'(length_high) + 7'd32 : 7'(length_low);

  // Column shifts and the common shift
  // For a bit length n, s_j is ceil((n - 14) / 2) of the diagonal, and a
  // cross entry whose wider part needs n bits besides its sign needs
  // t >= n - 14 - s_j. The need is registered before it meets the running
  // maximum.
  logic [6:0] half_length;

  assign half_length = (length - 7'd13) >> 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 12; index++) begin
        column_shift[index] <= '0;
      end
      needed_valid <= 1'b0;
      needed <= '0;
      common_shift <= '0;
    end else begin
      if (read4_valid & (read4_kind == READ_DIAGONAL)) begin
        column_shift[read4_column] <= (length > 7'd14) ? half_length[4:0] : 5'd0;
      end
      needed_valid <= read4_valid & (read4_kind == READ_VECTOR);
      needed <= {1'b0, length} - 8'd14 - {3'b0, read4_shift};
      if (state == IDLE | state == NEXT_BAND) begin
        common_shift <= '0;
      end
      if (needed_valid & ($signed(needed) > $signed({2'b0, common_shift}))) begin
        common_shift <= needed[5:0];
      end
    end
  end

  // Working requests
  // Stored values are sign-extended 16-bit pairs or the {e_j, R_j} word, so
  // only the low 16 bits of I and 17 bits of Q are registered.
  logic        root_write;
  logic        working_read;
  logic        coef_read;
  logic [6:0]  write_row;
  logic [15:0] write_high;
  logic [16:0] write_low;
  logic [15:0] wdata_high;
  logic [16:0] wdata_low;
  logic [6:0]  read_row_working;

  assign root_write = (state == ROOT) & root_done;
  assign write_now = scale_write | root_write;
  assign coef_read = (state == OUTPUT);
  assign working_read = (slot_go & (slot != SLOT_EMPTY)) | coef_read;
  assign read_row_working = coef_read ? VECTOR_ROW + 7'(column) : slot_row;
  assign write_row = scale_write ? scale3_index : pivot_row;
  assign write_high = scale_write ? scale_held : 16'(signed'(root_exponent));
  assign write_low = scale_write ? 17'(signed'(scale_result[15:0])) : root_recip;
  assign working_wdata = {{16{wdata_high[15]}}, wdata_high, {15{wdata_low[16]}}, wdata_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      working_ce <= 1'b0;
      working_we <= 1'b0;
      working_addr <= '0;
      wdata_high <= '0;
      wdata_low <= '0;
      tag1_valid <= 1'b0;
      tag1_slot <= SLOT_INIT;
      tag1_first <= 1'b0;
      tag1_last <= 1'b0;
      tag1_part <= 1'b0;
      tag1_column <= '0;
    end else begin
      working_ce <= write_now | working_read;
      working_we <= write_now;
      if (write_now) begin
        working_addr <= write_row;
        wdata_high <= write_high;
        wdata_low <= write_low;
      end else if (working_read) begin
        working_addr <= read_row_working;
        wdata_high <= '0;
        wdata_low <= '0;
      end else begin
        working_addr <= '0;
        wdata_high <= '0;
        wdata_low <= '0;
      end
      tag1_valid <= slot_go | coef_read;
      if (coef_read) begin
        tag1_slot <= SLOT_COEF;
      end else begin
        tag1_slot <= slot;
      end
      tag1_first <= beat == 4'd0;
      tag1_last <= beat_last;
      tag1_part <= part;
      tag1_column <= column;
    end
  end

  // Working data
  // The output shift of a coefficient is 48 - (t - s_j + 14), at least 16,
  // so that c_j placed at bit 48 comes out shifted or rounded as needed.
  // The count t - s_j + 14 is taken one stage before the shift.
  logic [6:0] coef_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag2_valid <= 1'b0;
      tag2_slot <= SLOT_INIT;
      tag2_first <= 1'b0;
      tag2_last <= 1'b0;
      tag2_part <= 1'b0;
      tag2_column <= '0;
      coef_count <= '0;
      tag3_valid <= 1'b0;
      tag3_slot <= SLOT_INIT;
      tag3_first <= 1'b0;
      tag3_last <= 1'b0;
      tag3_part <= 1'b0;
      tag3_column <= '0;
      tag3_shift <= '0;
      word_high <= '0;
      word_low <= '0;
    end else begin
      tag2_valid <= tag1_valid;
      tag2_slot <= tag1_slot;
      tag2_first <= tag1_first;
      tag2_last <= tag1_last;
      tag2_part <= tag1_part;
      tag2_column <= tag1_column;
      coef_count <= 7'(common_shift) + 7'd14 - 7'(column_shift[tag1_column]);
      tag3_valid <= tag2_valid;
      tag3_slot <= tag2_slot;
      tag3_first <= tag2_first;
      tag3_last <= tag2_last;
      tag3_part <= tag2_part;
      tag3_column <= tag2_column;
      tag3_shift <= (coef_count[6] | (coef_count < 7'd32)) ? 7'd48 - coef_count : 7'd16;
      if (tag2_valid & (tag2_slot != SLOT_EMPTY)) begin
        word_high <= working_rdata[47:32];
        word_low <= working_rdata[16:0];
      end
    end
  end

  // Lane operands and initial values
  logic signed [15:0] word_i;
  logic signed [15:0] word_q;
  logic [7:0]         negated_low;
  logic               init_split;
  logic [9:0]         init_low;
  logic signed [6:0]  init_upper_word;
  logic [6:0]         init_upper_load;
  logic [15:0]        init_load;
  logic               init_loaded;
  logic signed [17:0] init_word_i;
  logic signed [15:0] init_word_q;
  logic signed [17:0] init_negated_i;
  logic signed [17:0] init_negated_q;
  logic signed [27:0] init_i;
  logic signed [27:0] init_q;
  logic signed [27:0] held_init_i;
  logic signed [27:0] held_init_q;

  assign word_i = word_high;
  assign word_q = word_low[15:0];
  assign negated_low = -word_q[7:0];

  // Take the initial word, with the loading on a pivot
  // The loading is added in two stages split at bit 9, and the sum is
  // negated and placed in the third. The first beat of the dot product
  // leaves for the lane two cycles after the word at the earliest, and the
  // lane takes the initial value with that beat.
  assign init_load = (mode == MODE_PIVOT) ? load : 16'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_split <= 1'b0;
      init_low <= '0;
      init_upper_word <= '0;
      init_upper_load <= '0;
      init_word_q <= '0;
    end else begin
      init_split <= tag3_valid & (tag3_slot == SLOT_INIT);
      if (tag3_valid & (tag3_slot == SLOT_INIT)) begin
        init_low <= {1'b0, word_i[8:0]} + {1'b0, init_load[8:0]};
        init_upper_word <= word_i[15:9];
        init_upper_load <= init_load[15:9];
        init_word_q <= word_q;
      end
    end
  end

  // Add the upper bits with the low carry
  always_ff @(posedge clk) begin
    if (rst) begin
      init_loaded <= 1'b0;
      init_word_i <= '0;
    end else begin
      init_loaded <= init_split;
      if (init_split) begin
        init_word_i <= {9'(init_upper_word) + {2'b0, init_upper_load} + 9'(init_low[9]), init_low[8:0]};
      end
    end
  end

  assign init_negated_i = -init_word_i;
  assign init_negated_q = -18'(init_word_q);

  // Start each lane sum from minus the term it is subtracted from
  // The column numerator takes A[i][j], the conjugate of the stored A[j][i].
  always_comb begin
    case (mode)
      MODE_PIVOT: begin
        init_i = 28'(init_negated_i) <<< 10;
        init_q = '0;
      end
      MODE_COLUMN: begin
        init_i = 28'(init_negated_i) <<< 10;
        init_q = 28'(init_word_q) <<< 10;
      end
      MODE_FORWARD: begin
        init_i = 28'(init_negated_i) <<< 8;
        init_q = 28'(init_negated_q) <<< 8;
      end
      default: begin
        init_i = 28'(init_negated_i) <<< 6;
        init_q = 28'(init_negated_q) <<< 6;
      end
    endcase
  end

  assign sol_init_i = 36'(held_init_i);
  assign sol_init_q = 36'(held_init_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      sol_valid <= 1'b0;
      sol_first <= 1'b0;
      sol_last <= 1'b0;
      sol_a <= '0;
      sol_b <= '0;
      held_init_i <= '0;
      held_init_q <= '0;
      held_a <= '0;
      held_carry <= 1'b0;
      recip <= '0;
      exponent <= '0;
    end else begin
      sol_valid <= 1'b0;
      sol_first <= 1'b0;
      sol_last <= 1'b0;
      if (init_loaded) begin
        held_init_i <= init_i;
        held_init_q <= init_q;
      end
      if (tag3_valid) begin
        case (tag3_slot)
          SLOT_RECIP: begin
            recip <= word_low;
            exponent <= word_high[4:0];
          end
          // Negate the conjugate's Q in two bytes
          // The low byte is negated here and the high byte is inverted, and
          // its increment waits for the second operand. A 16-bit negation
          // behind the working word does not fit one cycle after placement.
          SLOT_FIRST: begin
            if (mode == MODE_FORWARD) begin
              held_a <= {word_i, ~word_q[15:8], negated_low};
              held_carry <= word_q[7:0] == 8'd0;
            end else begin
              held_a <= {word_i, word_q};
              held_carry <= 1'b0;
            end
          end
          SLOT_SECOND: begin
            sol_valid <= 1'b1;
            sol_first <= tag3_first;
            sol_last <= tag3_last;
            sol_a <= {held_a[31:16], held_a[15:8] + 8'(held_carry), held_a[7:0]};
            sol_b <= {word_i, word_q};
          end
          SLOT_SQUARE: begin
            sol_valid <= 1'b1;
            sol_first <= tag3_first;
            sol_last <= tag3_last;
            sol_a <= {word_i, word_q};
            sol_b <= {word_i, word_q};
          end
          SLOT_EMPTY: begin
            sol_valid <= 1'b1;
            sol_first <= 1'b1;
            sol_last <= 1'b1;
            sol_a <= '0;
            sol_b <= '0;
          end
          default: begin
          end
        endcase
      end
      if (root_done) begin
        recip <= root_recip;
        exponent <= root_exponent;
      end
    end
  end

  // Lane sums
  // The lane starts from minus the solver's own term, so each result is the
  // negated numerator or pivot. The pivot is positive when the result is
  // negative, and the multiplier multiplies by -R. Solver lane sums stay
  // below 2^30, so the low 32 bits of the result hold the whole value.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      lane_i <= '0;
      lane_q <= '0;
    end else begin
      result_valid <= sol_result_valid;
      if (sol_result_valid) begin
        lane_i <= sol_result_i[31:0];
        lane_q <= sol_result_q[31:0];
      end
    end
  end

  // Pivot, negated in two halves
  // The lower half is negated as the sum arrives and the upper half takes
  // its carry a cycle later, so the root starts one cycle after the result.
  logic [16:0] pivot_low;
  logic [14:0] pivot_high;
  logic [30:0] pivot;
  logic        root_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_low <= '0;
      pivot_high <= '0;
      pivot <= '0;
      root_start <= 1'b0;
    end else begin
      if (sol_result_valid) begin
        pivot_low <= {1'b0, ~sol_result_i[15:0]} + 17'd1;
        pivot_high <= ~sol_result_i[30:16];
      end
      pivot <= {pivot_high + 15'(pivot_low[16]), pivot_low[15:0]};
      root_start <= (state == PIVOT_WAIT) & result_valid & lane_i[31];
    end
  end

  // Reciprocal square root of the pivot
  obs_rsqrt u_rsqrt (
    .clk(clk),
    .rst(rst),
    .start(root_start),
    .pivot(pivot),
    .done(root_done),
    .recip(root_recip),
    .exponent(root_exponent)
  );

  // Multiply by -R
  obs_solver_multiply u_multiply (
    .clk(clk),
    .rst(rst),
    .start(result_valid & (mode != MODE_PIVOT)),
    .value_i(lane_i),
    .value_q(lane_q),
    .recip(recip),
    .product_valid(product_valid),
    .product_part(product_part),
    .product(product)
  );

  // Scaler inputs
  // The scaler rounds the accumulator sums in the load passes, the
  // multiplier's products, and the coefficients in the output pass, which
  // never overlap.
  logic        scale_from_sum;
  logic        scale_from_word;
  logic        scale_load;
  logic [63:0] scale_value;
  logic [6:0]  scale_shift;
  logic        scale_part;
  logic [6:0]  scale_index;

  // The product shift follows the exponent a cycle late, long before the
  // first product that uses it.
  logic [6:0] product_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_shift <= '0;
    end else begin
      product_shift <= PRODUCT_SHIFT + 7'(signed'(exponent));
    end
  end

  assign scale_from_sum = read3_valid & (read3_kind == READ_SCALE);
  assign scale_from_word = tag3_valid & (tag3_slot == SLOT_COEF);
  assign scale_load = scale_from_sum | scale_from_word | product_valid;

  always_comb begin
    if (scale_from_sum) begin
      scale_value = sum_word;
      scale_shift = read3_shift;
      scale_part = read3_part;
      scale_index = read3_entry;
    end else if (scale_from_word) begin
      scale_value = {tag3_part ? word_q : word_i, 48'b0};
      scale_shift = tag3_shift;
      scale_part = tag3_part;
      scale_index = 7'(tag3_column);
    end else begin
      scale_value = 64'(product);
      scale_shift = product_shift;
      scale_part = product_part;
      scale_index = (mode == MODE_COLUMN) ? column_row : VECTOR_ROW + 7'(row);
    end
  end

  obs_solver_scale u_scale (
    .clk(clk),
    .rst(rst),
    .in_valid(scale_load),
    .value(scale_value),
    .shift(scale_shift),
    .wide(scale_from_word),
    .out_valid(scale_valid),
    .result(scale_result)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      scale0_valid <= 1'b0;
      scale0_coef <= 1'b0;
      scale0_part <= 1'b0;
      scale0_index <= '0;
      scale1_valid <= 1'b0;
      scale1_coef <= 1'b0;
      scale1_part <= 1'b0;
      scale1_index <= '0;
      scale2_valid <= 1'b0;
      scale2_coef <= 1'b0;
      scale2_part <= 1'b0;
      scale2_index <= '0;
      scale3_coef <= 1'b0;
      scale3_part <= 1'b0;
      scale3_index <= '0;
      scale_held <= '0;
    end else begin
      scale0_valid <= scale_load;
      if (scale_load) begin
        scale0_coef <= scale_from_word;
        scale0_part <= scale_part;
        scale0_index <= scale_index;
      end
      scale1_valid <= scale0_valid;
      scale1_coef <= scale0_coef;
      scale1_part <= scale0_part;
      scale1_index <= scale0_index;
      scale2_valid <= scale1_valid;
      scale2_coef <= scale1_coef;
      scale2_part <= scale1_part;
      scale2_index <= scale1_index;
      scale3_coef <= scale2_coef;
      scale3_part <= scale2_part;
      scale3_index <= scale2_index;
      if (scale_valid & ~scale3_part) begin
        scale_held <= scale_result[15:0];
      end
    end
  end

  // Coefficient registers
  // The written coefficient is decoded beside the scaler's last stage.
  logic [4:0]            coef_index;
  logic [COEF_BEATS-1:0] coef_target;

  assign coef_index = band ? 5'(scale2_index) + 5'd12 : 5'(scale2_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_target <= '0;
    end else begin
      coef_target <= scale2_coef ? COEF_BEATS'(1) << coef_index : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef <= '0;
    end else begin
      for (int index = 0; index < COEF_BEATS; index++) begin
        if (scale_valid & coef_target[index]) begin
          if (scale3_part) begin
            coef[64 * index +: 32] <= scale_result;
          end else begin
            coef[64 * index + 32 +: 32] <= scale_result;
          end
        end
        if ((state == FAIL) & (band == (index >= COLUMNS))) begin
          coef[64 * index +: 64] <= '0;
        end
      end
    end
  end

endmodule
