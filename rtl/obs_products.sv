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
  localparam logic [7:0]  LAST_ROW = 8'd255;

  // issue reference reads
  // Index m takes four beats. Band 0 is read in beat 0 and band 1 in beat 2,
  // and each sample is then squared one part a beat.
  logic        running;
  logic [10:0] beat_count;
  logic        read;
  logic [7:0]  read_row;
  logic [1:0]  read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      beat_count <= '0;
      read <= 1'b0;
      read_row <= '0;
      read_slot <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (beat_count == LAST_BEAT) begin
        running <= 1'b0;
      end
      if (running) begin
        beat_count <= beat_count + 11'd1;
      end
      read <= running & ~beat_count[0];
      if (running & ~beat_count[0]) begin
        read_row <= {beat_count[1], beat_count[10:4]};
        read_slot <= beat_count[3:2];
      end else if (~running) begin
        read_row <= '0;
        read_slot <= '0;
      end
    end
  end

  assign reference_ce = read;
  assign reference_we = 1'b0;
  assign reference_addr = read_row;
  assign reference_wdata = '0;

  // follow the beat to the read data
  logic       request_valid;
  logic [1:0] request_beat;
  logic       data_valid;
  logic [1:0] data_beat;
  logic [1:0] data_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_beat <= '0;
      data_valid <= 1'b0;
      data_beat <= '0;
      data_slot <= '0;
    end else begin
      request_valid <= running;
      request_beat <= beat_count[1:0];
      data_valid <= request_valid;
      data_beat <= request_beat;
      data_slot <= read_slot;
    end
  end

  // select the sample, held for two beats
  logic        x_valid;
  logic [1:0]  x_beat;
  logic [31:0] x;

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_beat <= '0;
      x <= '0;
    end else begin
      x_valid <= data_valid;
      x_beat <= data_beat;
      if (data_valid & ~data_beat[0]) begin
        case (data_slot)
          2'd0: x <= reference_rdata[31:0];
          2'd1: x <= reference_rdata[63:32];
          2'd2: x <= reference_rdata[95:64];
          default: x <= reference_rdata[127:96];
        endcase
      end
    end
  end

  // keep both samples of the index for scaling
  logic [31:0] x0_keep;
  logic [31:0] x1_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      x0_keep <= '0;
      x1_keep <= '0;
    end else begin
      if (x_valid & (x_beat == 2'd1)) begin
        x0_keep <= x;
      end
      if (x_valid & (x_beat == 2'd3)) begin
        x1_keep <= x;
      end
    end
  end

  // partial squares of one part
  // The part is multiplied by its signed high byte and its unsigned low
  // byte, and the two partial products are added in the next stage.
  logic signed [15:0] part;
  logic signed [7:0]  part_high;
  logic signed [8:0]  part_low;
  logic               square_valid;
  logic [1:0]         square_beat;
  logic signed [23:0] square_high;
  logic signed [23:0] square_low;

  assign part = x_beat[0] ? x[15:0] : x[31:16];
  assign part_high = part[15:8];
  assign part_low = {1'b0, part[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_beat <= '0;
      square_high <= '0;
      square_low <= '0;
    end else begin
      square_valid <= x_valid;
      square_beat <= x_beat;
      square_high <= part * part_high;
      square_low <= part * part_low;
    end
  end

  // scaled magnitude, limited to 16 bits
  // The I square waits a beat for the Q square. Only (-32768, -32768)
  // reaches the limit.
  logic [31:0] square_full;
  logic [31:0] first_square;
  logic [31:0] magnitude_sum;
  logic        magnitude_valid;
  logic [1:0]  magnitude_beat;
  logic [15:0] magnitude;

  assign square_full = {square_high, 8'd0} + {{8{square_low[23]}}, square_low};
  assign magnitude_sum = first_square + {square_high, 8'd0} + {{8{square_low[23]}}, square_low} + 32'd16384;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_square <= '0;
      magnitude_valid <= 1'b0;
      magnitude_beat <= '0;
      magnitude <= '0;
    end else begin
      magnitude_valid <= square_valid;
      magnitude_beat <= square_beat;
      if (~square_beat[0]) begin
        first_square <= square_full;
      end else begin
        magnitude <= magnitude_sum[31] ? 16'hFFFF : magnitude_sum[30:15];
      end
    end
  end

  // scaling operands
  // Band 0 is scaled once the magnitude of band 1 is known, then band 1 two
  // beats later with the magnitudes swapped. Each part takes one beat, and
  // the Q part waits in the spare register.
  logic [15:0] magnitude0;
  logic        operand_load;
  logic        operand_valid;
  logic [1:0]  operand_step;
  logic [15:0] operand_part;
  logic [15:0] operand_spare;
  logic [15:0] operand_self;
  logic [15:0] operand_cross;

  assign operand_load = magnitude_valid & (magnitude_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude0 <= '0;
      operand_valid <= 1'b0;
      operand_step <= '0;
      operand_part <= '0;
      operand_spare <= '0;
      operand_self <= '0;
      operand_cross <= '0;
    end else begin
      if (magnitude_valid & (magnitude_beat == 2'd1)) begin
        magnitude0 <= magnitude;
      end
      operand_valid <= operand_load | (operand_valid & (operand_step != 2'd3));
      if (operand_load) begin
        operand_step <= 2'd0;
        operand_part <= x0_keep[31:16];
        operand_spare <= x0_keep[15:0];
        operand_self <= magnitude0;
        operand_cross <= magnitude;
      end else begin
        operand_step <= operand_step + 2'd1;
        if (operand_step == 2'd1) begin
          operand_part <= x1_keep[31:16];
          operand_spare <= x1_keep[15:0];
          operand_self <= operand_cross;
          operand_cross <= operand_self;
        end else begin
          operand_part <= operand_spare;
        end
      end
    end
  end

  // partial scaled products
  // Each magnitude is split into its high and low byte, both unsigned.
  logic signed [15:0] scale_part;
  logic signed [8:0]  self_high;
  logic signed [8:0]  self_low;
  logic signed [8:0]  cross_high;
  logic signed [8:0]  cross_low;
  logic               partial_valid;
  logic [1:0]         partial_step;
  logic signed [23:0] self_partial_high;
  logic signed [23:0] self_partial_low;
  logic signed [23:0] cross_partial_high;
  logic signed [23:0] cross_partial_low;

  assign scale_part = operand_part;
  assign self_high = {1'b0, operand_self[15:8]};
  assign self_low = {1'b0, operand_self[7:0]};
  assign cross_high = {1'b0, operand_cross[15:8]};
  assign cross_low = {1'b0, operand_cross[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_step <= '0;
      self_partial_high <= '0;
      self_partial_low <= '0;
      cross_partial_high <= '0;
      cross_partial_low <= '0;
    end else begin
      partial_valid <= operand_valid;
      partial_step <= operand_step;
      self_partial_high <= scale_part * self_high;
      self_partial_low <= scale_part * self_low;
      cross_partial_high <= scale_part * cross_high;
      cross_partial_low <= scale_part * cross_low;
    end
  end

  // add the partial products and round by 16 bits
  // With a magnitude below 2^16 the rounded result always fits in 16 bits,
  // so no saturation is needed.
  logic [31:0] self_sum;
  logic [31:0] cross_sum;
  logic        result_valid;
  logic [1:0]  result_step;
  logic [15:0] result_self;
  logic [15:0] result_cross;

  assign self_sum = {self_partial_high, 8'd0} + {{8{self_partial_low[23]}}, self_partial_low} + 32'd32768;
  assign cross_sum = {cross_partial_high, 8'd0} + {{8{cross_partial_low[23]}}, cross_partial_low} + 32'd32768;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_step <= '0;
      result_self <= '0;
      result_cross <= '0;
    end else begin
      result_valid <= partial_valid;
      result_step <= partial_step;
      result_self <= self_sum[31:16];
      result_cross <= cross_sum[31:16];
    end
  end

  // pair the I and Q results
  logic        sample_done;
  logic        sample_band;
  logic [15:0] self_i;
  logic [15:0] cross_i;
  logic [31:0] sample_self;
  logic [31:0] sample_cross;

  assign sample_done = result_valid & result_step[0];
  assign sample_band = result_step[1];
  assign sample_self = {self_i, result_self};
  assign sample_cross = {cross_i, result_cross};

  always_ff @(posedge clk) begin
    if (rst) begin
      self_i <= '0;
      cross_i <= '0;
    end else if (result_valid & ~result_step[0]) begin
      self_i <= result_self;
      cross_i <= result_cross;
    end
  end

  // product rows
  // Band 0 gathers its rows in the write data registers and band 1 aside.
  // The band 1 row is written two beats after the band 0 row, before band 0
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
