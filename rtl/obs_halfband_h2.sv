// Second half-band decimator, both bands

module obs_halfband_h2 (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  // first stage outputs, Q one cycle after I
  input  logic        in_valid,
  input  logic [15:0] in0_i,
  input  logic [15:0] in0_q,
  input  logic [15:0] in1_i,
  input  logic [15:0] in1_q,

  // decimated bands, band 1 two cycles after band 0
  output logic        out_valid0,
  output logic        out_valid1,
  output logic [15:0] out0_i,
  output logic [15:0] out0_q,
  output logic [15:0] out1_i,
  output logic [15:0] out1_q
);

  // add three rows in carry-save form, giving {carry, sum}
  function automatic logic [1:0][25:0] compress(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [25:0] sum;
    logic [25:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Streams 0 to 3 are band 0 I, band 0 Q, band 1 I and band 1 Q. Stream s
  // takes each input s cycles after in_valid. An output needs four cycles of
  // the one filter pipe, and there are four cycles between even inputs.

  // stream slots and input phase
  logic       odd;
  logic [2:0] active;
  logic [2:0] stream_odd;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      odd <= 1'b0;
      active <= '0;
      stream_odd <= '0;
    end else begin
      if (in_valid) begin
        odd <= ~odd;
      end
      active <= {active[1:0], in_valid};
      stream_odd <= {stream_odd[1:0], odd};
    end
  end

  // hold band 1 for its slots
  logic [15:0] late1_i;
  logic [15:0] late1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      late1_i <= '0;
      late1_q <= '0;
    end else begin
      if (active[0]) begin
        late1_i <= in1_i;
      end
      if (active[1]) begin
        late1_q <= in1_q;
      end
    end
  end

  // stream inputs and slot flags
  logic [3:0][15:0] stream_in;
  logic [3:0]       shift_even;
  logic [3:0]       shift_odd;

  assign stream_in[0] = in0_i;
  assign stream_in[1] = in0_q;
  assign stream_in[2] = late1_i;
  assign stream_in[3] = late1_q;
  assign shift_even = {active, in_valid} & ~{stream_odd, odd};
  assign shift_odd = {active, in_valid} & {stream_odd, odd};

  // delay lines
  // When u[2m] arrives, the even line holds u[2m-2] to u[2m-10] and the odd
  // line u[2m-1], u[2m-3] and u[2m-5]. All start from zero.
  logic [3:0][15:0] even1;
  logic [3:0][15:0] even2;
  logic [3:0][15:0] even3;
  logic [3:0][15:0] even4;
  logic [3:0][15:0] even5;
  logic [3:0][15:0] odd1;
  logic [3:0][15:0] odd3;
  logic [3:0][15:0] odd5;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      even1 <= '0;
      even2 <= '0;
      even3 <= '0;
      even4 <= '0;
      even5 <= '0;
      odd1 <= '0;
      odd3 <= '0;
      odd5 <= '0;
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        if (shift_even[stream]) begin
          even1[stream] <= stream_in[stream];
          even2[stream] <= even1[stream];
          even3[stream] <= even2[stream];
          even4[stream] <= even3[stream];
          even5[stream] <= even4[stream];
        end
        if (shift_odd[stream]) begin
          odd1[stream] <= stream_in[stream];
          odd3[stream] <= odd1[stream];
          odd5[stream] <= odd3[stream];
        end
      end
    end
  end

  // pick the stream with an even input
  // Streams s and s + 2 can share a cycle, but then one of them has an odd
  // input and only shifts.
  logic [1:0]  pick;
  logic        pick_valid;
  logic [15:0] pick_in;
  logic [15:0] pick_even1;
  logic [15:0] pick_even2;
  logic [15:0] pick_even3;
  logic [15:0] pick_even4;
  logic [15:0] pick_even5;

  always_comb begin
    pick = 2'd0;
    for (int stream = 1; stream < 4; stream++) begin
      if (shift_even[stream]) begin
        pick = 2'(stream);
      end
    end
  end

  assign pick_valid = |shift_even;
  assign pick_in = stream_in[pick];
  assign pick_even1 = even1[pick];
  assign pick_even2 = even2[pick];
  assign pick_even3 = even3[pick];
  assign pick_even4 = even4[pick];
  assign pick_even5 = even5[pick];

  // pre-add the symmetric taps
  // outer pairs the weights 3, middle -25 and inner 150
  logic        sum_valid;
  logic [1:0]  sum_stream;
  logic [16:0] outer;
  logic [16:0] middle;
  logic [16:0] inner;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_stream <= '0;
      outer <= '0;
      middle <= '0;
      inner <= '0;
    end else begin
      sum_valid <= pick_valid;
      sum_stream <= pick;
      outer <= {pick_in[15], pick_in} + {pick_even5[15], pick_even5};
      middle <= {pick_even1[15], pick_even1} + {pick_even4[15], pick_even4};
      inner <= {pick_even2[15], pick_even2} + {pick_even3[15], pick_even3};
    end
  end

  // weight the taps in carry-save rows
  // The pairs enter as 3 x = 2 x + x, 25 x = 16 x + 8 x + x, inverted, and
  // 150 x = 128 x + 16 x + 4 x + 2 x. The constant row holds the rounding
  // 256 and the +1 of each inversion. The centre tap u[2m-5] stays in the
  // odd line until the stream's next odd input, two cycles after u[2m].
  logic [15:0]       centre;
  logic [25:0]       outer_wide;
  logic [25:0]       middle_wide;
  logic [25:0]       inner_wide;
  logic [25:0]       centre_wide;
  logic [10:0][25:0] rows;
  logic [1:0][25:0]  first;
  logic [1:0][25:0]  second;
  logic [1:0][25:0]  third;
  logic [1:0][25:0]  fourth;
  logic [1:0][25:0]  fifth;
  logic [1:0][25:0]  sixth;
  logic [1:0][25:0]  seventh;
  logic [1:0][25:0]  eighth;
  logic [1:0][25:0]  ninth;

  assign centre = odd5[sum_stream];
  assign outer_wide = {{9{outer[16]}}, outer};
  assign middle_wide = {{9{middle[16]}}, middle};
  assign inner_wide = {{9{inner[16]}}, inner};
  assign centre_wide = {{10{centre[15]}}, centre};
  assign rows[0] = outer_wide << 1;
  assign rows[1] = outer_wide;
  assign rows[2] = ~(middle_wide << 4);
  assign rows[3] = ~(middle_wide << 3);
  assign rows[4] = ~middle_wide;
  assign rows[5] = inner_wide << 7;
  assign rows[6] = inner_wide << 4;
  assign rows[7] = inner_wide << 2;
  assign rows[8] = inner_wide << 1;
  assign rows[9] = centre_wide << 8;
  assign rows[10] = 26'd259;

  assign first = compress(rows[0], rows[1], rows[2]);
  assign second = compress(rows[3], rows[4], rows[5]);
  assign third = compress(rows[6], rows[7], rows[8]);
  assign fourth = compress(first[0], first[1], second[0]);
  assign fifth = compress(second[1], third[0], third[1]);
  assign sixth = compress(fourth[0], fourth[1], fifth[0]);
  assign seventh = compress(fifth[1], rows[9], rows[10]);
  assign eighth = compress(sixth[0], sixth[1], seventh[0]);
  assign ninth = compress(eighth[0], eighth[1], seventh[1]);

  logic        partial_valid;
  logic [1:0]  partial_stream;
  logic [25:0] row_sum;
  logic [25:0] row_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_stream <= '0;
      row_sum <= '0;
      row_carry <= '0;
    end else begin
      partial_valid <= sum_valid;
      partial_stream <= sum_stream;
      row_sum <= ninth[0];
      row_carry <= ninth[1];
    end
  end

  // add the rows and round
  logic [25:0] total;

  assign total = row_sum + row_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid0 <= 1'b0;
      out_valid1 <= 1'b0;
      out0_i <= '0;
      out0_q <= '0;
      out1_i <= '0;
      out1_q <= '0;
    end else begin
      out_valid0 <= partial_valid & (partial_stream == 2'd1);
      out_valid1 <= partial_valid & (partial_stream == 2'd3);
      if (partial_valid) begin
        case (partial_stream)
          2'd0: out0_i <= total[24:9];
          2'd1: out0_q <= total[24:9];
          2'd2: out1_i <= total[24:9];
          default: out1_q <= total[24:9];
        endcase
      end
    end
  end

endmodule
