// Band demux

module obs_demux (
  input  logic         clk,
  input  logic         rst,

  // sequencer
  // The frequencies and the capture time are taken at start.
  input  logic         start,
  output logic         done,
  input  logic [15:0]  freq0,
  input  logic [15:0]  freq1,
  input  logic [15:0]  capture_time,
  output logic [15:0]  phase0_0,
  output logic [15:0]  phase0_1,

  // capture SRAM 0
  output logic         capture0_ce,
  output logic         capture0_we,
  output logic [7:0]   capture0_addr,
  output logic [127:0] capture0_wdata,
  input  logic [127:0] capture0_rdata,

  // capture SRAM 1
  output logic         capture1_ce,
  output logic         capture1_we,
  output logic [7:0]   capture1_addr,
  output logic [127:0] capture1_wdata,
  input  logic [127:0] capture1_rdata,

  // band store
  output logic         band_store_ce,
  output logic         band_store_we,
  output logic [7:0]   band_store_addr,
  output logic [127:0] band_store_wdata,
  input  logic [127:0] band_store_rdata
);

  localparam logic [10:0] LAST_SAMPLE = 11'd2047;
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

  // encode a 12-bit sample part in six radix-4 digits
  function automatic logic [5:0][2:0] booth_digits(input logic [11:0] value);
    logic [12:0] extended;
    logic [5:0][2:0] digits;
    extended = {value, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      digits[digit] = booth_digit(extended[2 * digit +: 3]);
    end
    return digits;
  endfunction

  // phase multiply, one bit of T0 a cycle, MSB first
  logic        multiplying;
  logic [3:0]  time_index;
  logic [15:0] time_bits;
  logic        time_bit;

  assign time_bit = time_bits[15];

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplying <= 1'b0;
      time_index <= '0;
      time_bits <= '0;
    end else if (start) begin
      multiplying <= 1'b1;
      time_index <= 4'd15;
      time_bits <= capture_time;
    end else if (multiplying) begin
      multiplying <= time_index != 4'd0;
      time_index <= time_index - 4'd1;
      time_bits <= {time_bits[14:0], 1'b0};
    end
  end

  // issue capture reads
  // A row is read once and its four samples are used in the next four cycles.
  logic        streaming;
  logic [10:0] sample;
  logic        read0;
  logic        read1;
  logic [7:0]  read_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      streaming <= 1'b0;
      sample <= '0;
      read0 <= 1'b0;
      read1 <= 1'b0;
      read_row <= '0;
    end else begin
      if (multiplying & (time_index == 4'd0)) begin
        streaming <= 1'b1;
      end else if (streaming & (sample == LAST_SAMPLE)) begin
        streaming <= 1'b0;
      end
      if (streaming) begin
        sample <= sample + 11'd1;
      end
      read0 <= streaming & (sample[1:0] == 2'd0) & ~sample[10];
      read1 <= streaming & (sample[1:0] == 2'd0) & sample[10];
      if (streaming & (sample[1:0] == 2'd0)) begin
        read_row <= sample[9:2];
      end else if (~streaming) begin
        read_row <= '0;
      end
    end
  end

  assign capture0_ce = read0;
  assign capture0_we = 1'b0;
  assign capture0_addr = read_row;
  assign capture0_wdata = '0;
  assign capture1_ce = read1;
  assign capture1_we = 1'b0;
  assign capture1_addr = read_row;
  assign capture1_wdata = '0;

  // track samples to the read data
  logic       request_valid;
  logic       request_first;
  logic       request_fresh;
  logic       data_valid;
  logic       data_first;
  logic       data_fresh;
  logic       data_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_first <= 1'b0;
      request_fresh <= 1'b0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_fresh <= 1'b0;
      data_bank <= 1'b0;
    end else begin
      request_valid <= streaming;
      request_first <= streaming & (sample == 11'd0);
      request_fresh <= streaming & (sample[1:0] == 2'd0);
      data_valid <= request_valid;
      data_first <= request_first;
      data_fresh <= request_fresh;
      data_bank <= read1;
    end
  end

  // unpack the row
  logic [95:0] row_data;
  logic [71:0] row_rest;
  logic        unpacked_valid;
  logic [11:0] unpacked_i;
  logic [11:0] unpacked_q;

  assign row_data = data_bank ? capture1_rdata[95:0] : capture0_rdata[95:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      row_rest <= '0;
      unpacked_valid <= 1'b0;
      unpacked_i <= '0;
      unpacked_q <= '0;
    end else begin
      unpacked_valid <= data_valid;
      if (data_valid & data_fresh) begin
        row_rest <= row_data[95:24];
        unpacked_i <= row_data[23:12];
        unpacked_q <= row_data[11:0];
      end else if (data_valid) begin
        row_rest <= {24'd0, row_rest[71:24]};
        unpacked_i <= row_rest[23:12];
        unpacked_q <= row_rest[11:0];
      end
    end
  end

  // encode the sample for both mixers
  logic            sample_valid;
  logic [5:0][2:0] digits_i;
  logic [5:0][2:0] digits_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      digits_i <= '0;
      digits_q <= '0;
    end else begin
      sample_valid <= unpacked_valid;
      digits_i <= booth_digits(unpacked_i);
      digits_q <= booth_digits(unpacked_q);
    end
  end

  // band 0 and band 1 up to the first decimator
  // The phase of sample k is formed while the sample is unpacked, so the
  // table output meets the digits of the sample in the next stage.
  logic        latch;
  logic        step;
  logic        half_valid;
  logic [15:0] half0_i;
  logic [15:0] half0_q;
  logic [15:0] half1_i;
  logic [15:0] half1_q;

  assign latch = data_valid & data_first;
  assign step = data_valid & ~data_first;

  obs_demux_band u_band0 (
    .clk(clk),
    .rst(rst),
    .clear(start),
    .freq(freq0),
    .multiply(multiplying),
    .time_bit(time_bit),
    .latch(latch),
    .step(step),
    .phase0(phase0_0),
    .sample_valid(sample_valid),
    .digits_i(digits_i),
    .digits_q(digits_q),
    .half_valid(half_valid),
    .half_i(half0_i),
    .half_q(half0_q)
  );

  obs_demux_band u_band1 (
    .clk(clk),
    .rst(rst),
    .clear(start),
    .freq(freq1),
    .multiply(multiplying),
    .time_bit(time_bit),
    .latch(latch),
    .step(step),
    .phase0(phase0_1),
    .sample_valid(sample_valid),
    .digits_i(digits_i),
    .digits_q(digits_q),
    .half_valid(),
    .half_i(half1_i),
    .half_q(half1_q)
  );

  // second decimator, both bands
  logic        band0_valid;
  logic        band1_valid;
  logic [15:0] band0_i;
  logic [15:0] band0_q;
  logic [15:0] band1_i;
  logic [15:0] band1_q;

  obs_halfband_h2 u_h2 (
    .clk(clk),
    .rst(rst),
    .clear(start),
    .in_valid(half_valid),
    .in0_i(half0_i),
    .in0_q(half0_q),
    .in1_i(half1_i),
    .in1_q(half1_q),
    .out_valid0(band0_valid),
    .out_valid1(band1_valid),
    .out0_i(band0_i),
    .out0_q(band0_q),
    .out1_i(band1_i),
    .out1_q(band1_q)
  );

  // band store rows
  // Band 0 gathers its row in the write data register and band 1 aside.
  // Band 1 samples arrive two cycles after band 0, so its row is written
  // before band 0 starts the next one.
  logic [8:0]   output_index;
  logic [95:0]  band1_gather;
  logic         store_write;
  logic [7:0]   store_row;
  logic [127:0] store_data;
  logic         last_write;

  assign last_write = store_write & (store_row == LAST_ROW);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_index <= '0;
      band1_gather <= '0;
      store_write <= 1'b0;
      store_row <= '0;
      store_data <= '0;
      done <= 1'b0;
    end else begin
      store_write <= (band0_valid | band1_valid) & (output_index[1:0] == 2'd3);
      done <= last_write;
      if (band0_valid) begin
        case (output_index[1:0])
          2'd0: store_data[31:0] <= {band0_i, band0_q};
          2'd1: store_data[63:32] <= {band0_i, band0_q};
          2'd2: store_data[95:64] <= {band0_i, band0_q};
          default: begin
            store_data[127:96] <= {band0_i, band0_q};
            store_row <= {1'b0, output_index[8:2]};
          end
        endcase
      end else if (band1_valid) begin
        output_index <= output_index + 9'd1;
        case (output_index[1:0])
          2'd0: band1_gather[31:0] <= {band1_i, band1_q};
          2'd1: band1_gather[63:32] <= {band1_i, band1_q};
          2'd2: band1_gather[95:64] <= {band1_i, band1_q};
          default: begin
            store_data <= {band1_i, band1_q, band1_gather};
            store_row <= {1'b1, output_index[8:2]};
          end
        endcase
      end else if (last_write) begin
        store_data <= '0;
        store_row <= '0;
      end
    end
  end

  assign band_store_ce = store_write;
  assign band_store_we = store_write;
  assign band_store_addr = store_row;
  assign band_store_wdata = store_data;

endmodule
