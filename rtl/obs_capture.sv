// Observation and reference capture

module obs_capture (
  input  logic         clk,
  input  logic         rst,

  // observation and reference pins
  input  logic         obs_valid,
  input  logic [11:0]  obs_i,
  input  logic [11:0]  obs_q,
  input  logic         ref0_valid,
  input  logic [15:0]  ref0_i,
  input  logic [15:0]  ref0_q,
  input  logic         ref1_valid,
  input  logic [15:0]  ref1_i,
  input  logic [15:0]  ref1_q,

  // sequencer
  input  logic         arm,
  output logic         started,
  output logic [15:0]  capture_time,
  output logic         done,
  output logic         obs_gap,
  output logic         ref_short0,
  output logic         ref_short1,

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

  // reference SRAM
  output logic         reference_ce,
  output logic         reference_we,
  output logic [7:0]   reference_addr,
  output logic [127:0] reference_wdata,
  input  logic [127:0] reference_rdata
);

  localparam logic [10:0] LAST_SAMPLE = 11'd2047;

  // pin registers
  logic        in_obs_valid;
  logic [11:0] in_obs_i;
  logic [11:0] in_obs_q;
  logic        in_ref0_valid;
  logic [31:0] in_ref0;
  logic        in_ref1_valid;
  logic [31:0] in_ref1;

  // sample the pins
  // These registers have no reset, so that nothing sits between a pin and
  // its register. The capture control is reset and ignores them until armed.
  always_ff @(posedge clk) begin
    in_obs_valid <= obs_valid;
    in_obs_i <= obs_i;
    in_obs_q <= obs_q;
    in_ref0_valid <= ref0_valid;
    in_ref0 <= {ref0_i, ref0_q};
    in_ref1_valid <= ref1_valid;
    in_ref1 <= {ref1_i, ref1_q};
  end

  // delay the samples by one cycle
  // arm arrives late from the control, so the start decision only sets
  // start_taken, and the capture runs one cycle behind on these copies. They
  // are loaded every cycle and need no reset.
  logic        late_obs_valid;
  logic [23:0] late_obs;
  logic        late_ref0_valid;
  logic [31:0] late_ref0;
  logic        late_ref1_valid;
  logic [31:0] late_ref1;

  always_ff @(posedge clk) begin
    late_obs_valid <= in_obs_valid;
    late_obs <= {in_obs_i, in_obs_q};
    late_ref0_valid <= in_ref0_valid;
    late_ref0 <= in_ref0;
    late_ref1_valid <= in_ref1_valid;
    late_ref1 <= in_ref1;
  end

  // NCO time
  // The count restarts at -2, so two cycles after edge K, when start_taken
  // is set, it holds K - 2.
  logic [15:0] nco_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      nco_time <= 16'hFFFE;
    end else begin
      nco_time <= nco_time + 16'd1;
    end
  end

  // decide the start
  logic start_taken;
  logic capturing;
  logic flushing;

  assign started = arm & in_ref0_valid & ~start_taken & ~capturing & ~flushing;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_taken <= 1'b0;
      capture_time <= '0;
    end else begin
      start_taken <= started;
      if (start_taken) begin
        capture_time <= nco_time;
      end
    end
  end

  // capture window, one cycle behind the start
  logic        active;
  logic [10:0] sample;
  logic        last_sample;

  assign active = start_taken | capturing;
  assign last_sample = active & (sample == LAST_SAMPLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing <= 1'b0;
      sample <= '0;
    end else begin
      if (last_sample) begin
        capturing <= 1'b0;
      end else if (start_taken) begin
        capturing <= 1'b1;
      end
      if (active) begin
        sample <= sample + 11'd1;
      end
    end
  end

  // observation gap flag
  always_ff @(posedge clk) begin
    if (rst) begin
      obs_gap <= 1'b0;
    end else if (start_taken) begin
      obs_gap <= ~late_obs_valid;
    end else if (active & ~late_obs_valid) begin
      obs_gap <= 1'b1;
    end
  end

  // observation rows
  // The write data register gathers the four samples of a row. The SRAM takes
  // the row at the edge that overwrites slot 0 with the next sample.
  logic [23:0] obs_sample;
  logic [95:0] capture_data;
  logic [7:0]  capture_row;
  logic        capture_write0;
  logic        capture_write1;

  assign obs_sample = late_obs_valid ? late_obs : 24'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_data <= '0;
      capture_row <= '0;
      capture_write0 <= 1'b0;
      capture_write1 <= 1'b0;
    end else begin
      capture_write0 <= active & (sample[1:0] == 2'd3) & ~sample[10];
      capture_write1 <= active & (sample[1:0] == 2'd3) & sample[10];
      if (active) begin
        capture_row <= sample[9:2];
        case (sample[1:0])
          2'd0: capture_data[23:0] <= obs_sample;
          2'd1: capture_data[47:24] <= obs_sample;
          2'd2: capture_data[71:48] <= obs_sample;
          default: capture_data[95:72] <= obs_sample;
        endcase
      end else begin
        capture_row <= '0;
        capture_data <= '0;
      end
    end
  end

  assign capture0_ce = capture_write0;
  assign capture0_we = capture_write0;
  assign capture0_addr = capture_row;
  assign capture0_wdata = {32'd0, capture_data};
  assign capture1_ce = capture_write1;
  assign capture1_we = capture_write1;
  assign capture1_addr = capture_row;
  assign capture1_wdata = {32'd0, capture_data};

  // reference counts and gathered slots
  // A band's gathered slots are cleared when its row is written, so a row
  // left short at the capture end is written with zeros in the missing slots.
  logic [9:0]   count0;
  logic [9:0]   count1;
  logic [95:0]  gather0;
  logic [95:0]  gather1;
  logic         accept0;
  logic         accept1;
  logic         complete0;
  logic         complete1;
  logic         fill0;
  logic         fill1;
  logic         pending;
  logic [6:0]   pending_row;
  logic [127:0] pending_data;
  logic         flush_emit0;
  logic         flush_emit1;
  logic         finished;

  assign accept0 = active & late_ref0_valid & ~count0[9];
  assign accept1 = active & late_ref1_valid & ~count1[9];
  assign complete0 = accept0 & (count0[1:0] == 2'd3);
  assign complete1 = accept1 & (count1[1:0] == 2'd3);

  // fill the rest of a short band after the window
  assign fill0 = flushing & ~count0[9];
  assign fill1 = flushing & ~count1[9];
  assign flush_emit0 = ~pending & fill0;
  assign flush_emit1 = ~pending & ~fill0 & fill1;
  assign finished = flushing & ~pending & ~fill0 & ~fill1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count0 <= '0;
      gather0 <= '0;
    end else if (finished) begin
      count0 <= '0;
    end else if (accept0) begin
      count0 <= count0 + 10'd1;
      case (count0[1:0])
        2'd0: gather0[31:0] <= late_ref0;
        2'd1: gather0[63:32] <= late_ref0;
        2'd2: gather0[95:64] <= late_ref0;
        default: gather0 <= '0;
      endcase
    end else if (flush_emit0) begin
      count0 <= {count0[9:2] + 8'd1, 2'b00};
      gather0 <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count1 <= '0;
      gather1 <= '0;
    end else if (finished) begin
      count1 <= '0;
    end else if (accept1) begin
      count1 <= count1 + 10'd1;
      case (count1[1:0])
        2'd0: gather1[31:0] <= late_ref1;
        2'd1: gather1[63:32] <= late_ref1;
        2'd2: gather1[95:64] <= late_ref1;
        default: gather1 <= '0;
      endcase
    end else if (flush_emit1) begin
      count1 <= {count1[9:2] + 8'd1, 2'b00};
      gather1 <= '0;
    end
  end

  // reference writes
  // Both bands can complete a row in one cycle. Band 1 then waits one cycle
  // in the pending register, and neither band can complete in that cycle.
  logic         reference_write;
  logic [7:0]   reference_row;
  logic [127:0] reference_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      reference_write <= 1'b0;
      reference_row <= '0;
      reference_data <= '0;
      pending <= 1'b0;
      pending_row <= '0;
      pending_data <= '0;
    end else begin
      pending <= complete0 & complete1;
      if (complete0 & complete1) begin
        pending_row <= count1[8:2];
        pending_data <= {late_ref1, gather1};
      end

      reference_write <= complete0 | complete1 | pending | flush_emit0 | flush_emit1;
      if (complete0) begin
        reference_row <= {1'b0, count0[8:2]};
        reference_data <= {late_ref0, gather0};
      end else if (complete1) begin
        reference_row <= {1'b1, count1[8:2]};
        reference_data <= {late_ref1, gather1};
      end else if (pending) begin
        reference_row <= {1'b1, pending_row};
        reference_data <= pending_data;
      end else if (flush_emit0) begin
        reference_row <= {1'b0, count0[8:2]};
        reference_data <= {32'd0, gather0};
      end else if (flush_emit1) begin
        reference_row <= {1'b1, count1[8:2]};
        reference_data <= {32'd0, gather1};
      end else begin
        reference_row <= '0;
        reference_data <= '0;
      end
    end
  end

  assign reference_ce = reference_write;
  assign reference_we = reference_write;
  assign reference_addr = reference_row;
  assign reference_wdata = reference_data;

  // flush, short flags and done
  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
      ref_short0 <= 1'b0;
      ref_short1 <= 1'b0;
      done <= 1'b0;
    end else begin
      if (last_sample) begin
        flushing <= 1'b1;
      end else if (finished) begin
        flushing <= 1'b0;
      end
      if (start_taken) begin
        ref_short0 <= 1'b0;
        ref_short1 <= 1'b0;
      end else begin
        ref_short0 <= ref_short0 | flush_emit0;
        ref_short1 <= ref_short1 | flush_emit1;
      end
      done <= finished;
    end
  end

endmodule
