// Product builder

module obs_products (
  input  logic         clk,
  input  logic         rst,

  // sequencer
  input  logic         start,
  output logic         done,

  // reference SRAM
  output logic         reference_ce,
  output logic         reference_we,
  output logic [7:0]   reference_addr,
  output logic [127:0] reference_wdata,
  input  logic [127:0] reference_rdata,

  // product self SRAM
  output logic         product_self_ce,
  output logic         product_self_we,
  output logic [7:0]   product_self_addr,
  output logic [127:0] product_self_wdata,
  input  logic [127:0] product_self_rdata,

  // product cross SRAM
  output logic         product_cross_ce,
  output logic         product_cross_we,
  output logic [7:0]   product_cross_addr,
  output logic [127:0] product_cross_wdata,
  input  logic [127:0] product_cross_rdata
);

  localparam logic [10:0] LAST_BEAT = 11'd2047;
  localparam logic [10:0] SCALE_START = 11'd6;
  localparam logic [7:0]  LAST_ROW = 8'd255;

  // encode bits [2j+1 : 2j-1] as a Booth digit {negative, single, double}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic negative;
    logic single;
    logic double;
    negative = bits[2];
    single = bits[1] ^ bits[0];
    double = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {negative, single, double};
  endfunction

  // encode a 16-bit part in eight radix-4 digits
  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] part);
    logic [16:0] extended;
    logic [7:0][2:0] digits;
    extended = {part, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      digits[digit] = booth_digit(extended[2 * digit +: 3]);
    end
    return digits;
  endfunction

  // select the partial product of one digit, inverted when the digit is negative
  // The +1 that completes the negation is added in the negation row.
  function automatic logic [31:0] partial_row(input logic [2:0] digit, input logic [31:0] multiplicand);
    logic [31:0] magnitude;
    magnitude = ({32{digit[1]}} & multiplicand) | ({32{digit[0]}} & {multiplicand[30:0], 1'b0});
    return {32{digit[2]}} ^ magnitude;
  endfunction

  // add three rows in carry-save form, giving {carry, sum}
  function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // reduce nine rows to two
  function automatic logic [1:0][31:0] reduce_nine(input logic [8:0][31:0] rows);
    logic [1:0][31:0] first;
    logic [1:0][31:0] second;
    logic [1:0][31:0] third;
    logic [1:0][31:0] fourth;
    logic [1:0][31:0] fifth;
    logic [1:0][31:0] sixth;
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(rows[6], rows[7], rows[8]);
    fourth = compress(first[0], first[1], second[0]);
    fifth = compress(second[1], third[0], third[1]);
    sixth = compress(fourth[0], fourth[1], fifth[0]);
    return compress(sixth[0], sixth[1], fifth[1]);
  endfunction

  // reduce nine rows and a carry-save pair to two
  // The pair comes straight from registers, so it joins at the third level.
  function automatic logic [1:0][31:0] reduce_eleven(input logic [8:0][31:0] rows,
                                                     input logic [1:0][31:0] pair);
    logic [1:0][31:0] first;
    logic [1:0][31:0] second;
    logic [1:0][31:0] third;
    logic [1:0][31:0] fourth;
    logic [1:0][31:0] fifth;
    logic [1:0][31:0] sixth;
    logic [1:0][31:0] seventh;
    logic [1:0][31:0] eighth;
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(rows[6], rows[7], rows[8]);
    fourth = compress(first[0], first[1], second[0]);
    fifth = compress(second[1], third[0], third[1]);
    sixth = compress(fourth[0], fourth[1], fifth[0]);
    seventh = compress(fifth[1], pair[0], pair[1]);
    eighth = compress(sixth[0], sixth[1], seventh[0]);
    return compress(eighth[0], eighth[1], seventh[1]);
  endfunction

  // place the negation bit of digit j in bit 2j
  function automatic logic [15:0] negation_bits(input logic [7:0][2:0] digits);
    return {1'b0, digits[7][2], 1'b0, digits[6][2], 1'b0, digits[5][2], 1'b0, digits[4][2],
            1'b0, digits[3][2], 1'b0, digits[2][2], 1'b0, digits[1][2], 1'b0, digits[0][2]};
  endfunction

  // issue reference reads
  // Index m takes four beats of each count, band 0 in beat 0 and band 1 in
  // beat 2. Square reads follow square_count and scale reads scale_count,
  // which runs seven beats behind, so the two take turns on the SRAM. With
  // this distance band 0 returns for scaling in the cycle in which the band 1
  // magnitude of its index is ready.
  logic        squaring;
  logic [10:0] square_count;
  logic        scaling;
  logic [10:0] scale_count;
  logic        square_read;
  logic        scale_read;
  logic        read;
  logic        read_scale;
  logic [7:0]  read_row;
  logic [1:0]  read_slot;

  assign square_read = squaring & ~square_count[0];
  assign scale_read = scaling & ~scale_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      squaring <= 1'b0;
      square_count <= '0;
      scaling <= 1'b0;
      scale_count <= '0;
      read <= 1'b0;
      read_scale <= 1'b0;
      read_row <= '0;
      read_slot <= '0;
    end else begin
      if (start) begin
        squaring <= 1'b1;
      end else if (square_count == LAST_BEAT) begin
        squaring <= 1'b0;
      end
      if (squaring) begin
        square_count <= square_count + 11'd1;
      end
      if (squaring & (square_count == SCALE_START)) begin
        scaling <= 1'b1;
      end else if (scale_count == LAST_BEAT) begin
        scaling <= 1'b0;
      end
      if (scaling) begin
        scale_count <= scale_count + 11'd1;
      end
      read <= square_read | scale_read;
      read_scale <= scale_read;
      if (square_read) begin
        read_row <= {square_count[1], square_count[10:4]};
        read_slot <= square_count[3:2];
      end else if (scale_read) begin
        read_row <= {scale_count[1], scale_count[10:4]};
        read_slot <= scale_count[3:2];
      end else begin
        read_row <= '0;
        read_slot <= '0;
      end
    end
  end

  assign reference_ce = read;
  assign reference_we = 1'b0;
  assign reference_addr = read_row;
  assign reference_wdata = '0;

  // follow the reads to the data
  logic        data_valid;
  logic        data_scale;
  logic        data_band;
  logic [1:0]  data_slot;
  logic [31:0] data_sample;
  logic        square_data;
  logic        scale_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_scale <= 1'b0;
      data_band <= 1'b0;
      data_slot <= '0;
    end else begin
      data_valid <= read;
      data_scale <= read_scale;
      data_band <= read_row[7];
      data_slot <= read_slot;
    end
  end

  assign data_sample = reference_rdata[32 * data_slot +: 32];
  assign square_data = data_valid & ~data_scale;
  assign scale_data = data_valid & data_scale;

  // encode the part to square
  // The I part is taken from the read data and the Q part a cycle later from
  // the held copy.
  logic            square_later;
  logic [15:0]     square_held;
  logic [15:0]     square_source;
  logic            digit_valid;
  logic            digit_second;
  logic            digit_band;
  logic [15:0]     digit_part;
  logic [7:0][2:0] digit_booth;

  assign square_source = square_data ? data_sample[31:16] : square_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_later <= 1'b0;
      square_held <= '0;
      digit_valid <= 1'b0;
      digit_second <= 1'b0;
      digit_band <= 1'b0;
      digit_part <= '0;
      digit_booth <= '0;
    end else begin
      square_later <= square_data;
      if (square_data) begin
        square_held <= data_sample[15:0];
        digit_band <= data_band;
      end
      digit_valid <= square_data | square_later;
      digit_second <= square_later;
      digit_part <= square_source;
      digit_booth <= booth_digits(square_source);
    end
  end

  // reduce the square rows
  // The I square carries the rounding constant 2^14, which meets the
  // negation bit of digit 7 in bit 14, so bits 15 and 14 take their sum.
  // The Q square takes in the I square's carry-save pair, so the sum of the
  // two squares leaves the adder in one piece.
  logic             square_first;
  logic [31:0]      square_multiplicand;
  logic [15:0]      square_negation;
  logic [8:0][31:0] square_rows;
  logic [1:0][31:0] square_reduced;
  logic [1:0][31:0] square_pair;
  logic             square_valid;
  logic             square_second;
  logic             square_band;
  logic [31:0]      square_sum;
  logic [31:0]      square_carry;

  assign square_first = ~digit_second;
  assign square_multiplicand = {{16{digit_part[15]}}, digit_part};
  assign square_negation = negation_bits(digit_booth);
  assign square_rows[8] = {16'd0, square_negation[14] & square_first, square_negation[14] ^ square_first,
                           square_negation[13:0]};

  for (genvar digit = 0; digit < 8; digit++) begin : g_square_row
    assign square_rows[digit] = partial_row(digit_booth[digit], square_multiplicand) << (2 * digit);
  end

  assign square_pair[0] = digit_second ? square_sum : 32'd0;
  assign square_pair[1] = digit_second ? square_carry : 32'd0;
  assign square_reduced = reduce_eleven(square_rows, square_pair);

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_second <= 1'b0;
      square_band <= 1'b0;
      square_sum <= '0;
      square_carry <= '0;
    end else begin
      square_valid <= digit_valid;
      square_second <= digit_second;
      square_band <= digit_band;
      square_sum <= square_reduced[0];
      square_carry <= square_reduced[1];
    end
  end

  // add the square rows
  logic        value_valid;
  logic        value_second;
  logic        value_band;
  logic [31:0] square_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= 1'b0;
      value_second <= 1'b0;
      value_band <= 1'b0;
      square_value <= '0;
    end else begin
      value_valid <= square_valid;
      value_second <= square_second;
      value_band <= square_band;
      square_value <= square_sum + square_carry;
    end
  end

  // scaled magnitude, limited to 16 bits
  // Only (-32768, -32768) reaches the limit.
  logic        magnitude_valid;
  logic        magnitude_band;
  logic [15:0] magnitude;
  logic [15:0] magnitude0;

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_valid <= 1'b0;
      magnitude_band <= 1'b0;
      magnitude <= '0;
      magnitude0 <= '0;
    end else begin
      magnitude_valid <= value_valid & value_second;
      magnitude_band <= value_band;
      if (value_valid & value_second) begin
        magnitude <= square_value[31] ? 16'hFFFF : square_value[30:15];
      end
      if (magnitude_valid & ~magnitude_band) begin
        magnitude0 <= magnitude;
      end
    end
  end

  // encode the part to scale and pick its magnitudes
  // Band 0 takes its own magnitude as self and band 1's as cross, and band 1
  // two cycles later the same pair swapped.
  logic            scale_later;
  logic [15:0]     scale_held;
  logic [15:0]     scale_source;
  logic            operand_valid;
  logic            operand_second;
  logic            operand_band;
  logic [7:0][2:0] operand_booth;
  logic [15:0]     operand_self;
  logic [15:0]     operand_cross;

  assign scale_source = scale_data ? data_sample[31:16] : scale_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_later <= 1'b0;
      scale_held <= '0;
      operand_valid <= 1'b0;
      operand_second <= 1'b0;
      operand_band <= 1'b0;
      operand_booth <= '0;
      operand_self <= '0;
      operand_cross <= '0;
    end else begin
      scale_later <= scale_data;
      if (scale_data) begin
        scale_held <= data_sample[15:0];
        operand_band <= data_band;
      end
      operand_valid <= scale_data | scale_later;
      operand_second <= scale_later;
      operand_booth <= booth_digits(scale_source);
      if (scale_data & ~data_band) begin
        operand_self <= magnitude0;
        operand_cross <= magnitude;
      end else if (scale_data) begin
        operand_self <= operand_cross;
        operand_cross <= operand_self;
      end
    end
  end

  // reduce the scaled rows
  // The rounding constant 2^15 fills the free odd bit of the negation row.
  logic [31:0]      self_multiplicand;
  logic [31:0]      cross_multiplicand;
  logic [8:0][31:0] self_rows;
  logic [8:0][31:0] cross_rows;
  logic [1:0][31:0] self_reduced;
  logic [1:0][31:0] cross_reduced;
  logic             scaled_valid;
  logic             scaled_second;
  logic             scaled_band;
  logic [31:0]      self_sum;
  logic [31:0]      self_carry;
  logic [31:0]      cross_sum;
  logic [31:0]      cross_carry;

  assign self_multiplicand = {16'd0, operand_self};
  assign cross_multiplicand = {16'd0, operand_cross};
  assign self_rows[8] = {16'd0, negation_bits(operand_booth) | 16'h8000};
  assign cross_rows[8] = {16'd0, negation_bits(operand_booth) | 16'h8000};

  for (genvar digit = 0; digit < 8; digit++) begin : g_scale_row
    assign self_rows[digit] = partial_row(operand_booth[digit], self_multiplicand) << (2 * digit);
    assign cross_rows[digit] = partial_row(operand_booth[digit], cross_multiplicand) << (2 * digit);
  end

  assign self_reduced = reduce_nine(self_rows);
  assign cross_reduced = reduce_nine(cross_rows);

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
      scaled_second <= 1'b0;
      scaled_band <= 1'b0;
      self_sum <= '0;
      self_carry <= '0;
      cross_sum <= '0;
      cross_carry <= '0;
    end else begin
      scaled_valid <= operand_valid;
      scaled_second <= operand_second;
      scaled_band <= operand_band;
      self_sum <= self_reduced[0];
      self_carry <= self_reduced[1];
      cross_sum <= cross_reduced[0];
      cross_carry <= cross_reduced[1];
    end
  end

  // add the low halves of the scaled rows
  // Only the carry into bit 16 is kept, because the result takes bits 31 to
  // 16. The upper halves wait a cycle for it.
  logic [16:0] self_low;
  logic [16:0] cross_low;
  logic        half_valid;
  logic        half_second;
  logic        half_band;
  logic        self_low_carry;
  logic        cross_low_carry;
  logic [15:0] self_high_sum;
  logic [15:0] self_high_carry;
  logic [15:0] cross_high_sum;
  logic [15:0] cross_high_carry;

  assign self_low = {1'b0, self_sum[15:0]} + {1'b0, self_carry[15:0]};
  assign cross_low = {1'b0, cross_sum[15:0]} + {1'b0, cross_carry[15:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      half_second <= 1'b0;
      half_band <= 1'b0;
      self_low_carry <= 1'b0;
      cross_low_carry <= 1'b0;
      self_high_sum <= '0;
      self_high_carry <= '0;
      cross_high_sum <= '0;
      cross_high_carry <= '0;
    end else begin
      half_valid <= scaled_valid;
      half_second <= scaled_second;
      half_band <= scaled_band;
      self_low_carry <= self_low[16];
      cross_low_carry <= cross_low[16];
      self_high_sum <= self_sum[31:16];
      self_high_carry <= self_carry[31:16];
      cross_high_sum <= cross_sum[31:16];
      cross_high_carry <= cross_carry[31:16];
    end
  end

  // add the upper halves
  // The low carry enters as a carry into a 17-bit add, so the sum stays one
  // adder. With a magnitude below 2^16 the rounded result always fits in 16
  // bits, so no saturation is needed.
  logic [16:0] self_high;
  logic [16:0] cross_high;
  logic        result_valid;
  logic        result_second;
  logic        result_band;
  logic [15:0] result_self;
  logic [15:0] result_cross;

  assign self_high = {self_high_sum, self_low_carry} + {self_high_carry, self_low_carry};
  assign cross_high = {cross_high_sum, cross_low_carry} + {cross_high_carry, cross_low_carry};

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_second <= 1'b0;
      result_band <= 1'b0;
      result_self <= '0;
      result_cross <= '0;
    end else begin
      result_valid <= half_valid;
      result_second <= half_second;
      result_band <= half_band;
      result_self <= self_high[16:1];
      result_cross <= cross_high[16:1];
    end
  end

  // pair the I and Q results
  logic        sample_done;
  logic        sample_band;
  logic [15:0] self_i;
  logic [15:0] cross_i;
  logic [31:0] sample_self;
  logic [31:0] sample_cross;

  assign sample_done = result_valid & result_second;
  assign sample_band = result_band;
  assign sample_self = {self_i, result_self};
  assign sample_cross = {cross_i, result_cross};

  always_ff @(posedge clk) begin
    if (rst) begin
      self_i <= '0;
      cross_i <= '0;
    end else if (result_valid & ~result_second) begin
      self_i <= result_self;
      cross_i <= result_cross;
    end
  end

  // product rows
  // Band 0 gathers its rows in the write data registers and band 1 aside.
  // The band 1 row is written two cycles after the band 0 row, before band 0
  // starts its next row.
  logic [8:0]   output_index;
  logic         product_write;
  logic [7:0]   product_row;
  logic [127:0] self_data;
  logic [127:0] cross_data;
  logic [95:0]  self_gather;
  logic [95:0]  cross_gather;
  logic         last_write;

  assign last_write = product_write & (product_row == LAST_ROW);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_index <= '0;
      product_write <= 1'b0;
      product_row <= '0;
      self_data <= '0;
      cross_data <= '0;
      self_gather <= '0;
      cross_gather <= '0;
      done <= 1'b0;
    end else begin
      product_write <= sample_done & (output_index[1:0] == 2'd3);
      done <= last_write;
      if (sample_done & ~sample_band) begin
        case (output_index[1:0])
          2'd0: begin
            self_data[31:0] <= sample_self;
            cross_data[31:0] <= sample_cross;
          end
          2'd1: begin
            self_data[63:32] <= sample_self;
            cross_data[63:32] <= sample_cross;
          end
          2'd2: begin
            self_data[95:64] <= sample_self;
            cross_data[95:64] <= sample_cross;
          end
          default: begin
            self_data[127:96] <= sample_self;
            cross_data[127:96] <= sample_cross;
            product_row <= {1'b0, output_index[8:2]};
          end
        endcase
      end else if (sample_done) begin
        output_index <= output_index + 9'd1;
        case (output_index[1:0])
          2'd0: begin
            self_gather[31:0] <= sample_self;
            cross_gather[31:0] <= sample_cross;
          end
          2'd1: begin
            self_gather[63:32] <= sample_self;
            cross_gather[63:32] <= sample_cross;
          end
          2'd2: begin
            self_gather[95:64] <= sample_self;
            cross_gather[95:64] <= sample_cross;
          end
          default: begin
            self_data <= {sample_self, self_gather};
            cross_data <= {sample_cross, cross_gather};
            product_row <= {1'b1, output_index[8:2]};
          end
        endcase
      end else if (last_write) begin
        self_data <= '0;
        cross_data <= '0;
        product_row <= '0;
      end
    end
  end

  assign product_self_ce = product_write;
  assign product_self_we = product_write;
  assign product_self_addr = product_row;
  assign product_self_wdata = self_data;
  assign product_cross_ce = product_write;
  assign product_cross_we = product_write;
  assign product_cross_addr = product_row;
  assign product_cross_wdata = cross_data;

endmodule
