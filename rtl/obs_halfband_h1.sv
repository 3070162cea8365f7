// First half-band decimator

module obs_halfband_h1 (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  // out_q follows out_i by one cycle
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // I is filtered in the cycle of its even input and Q one cycle later, from
  // delay lines that run one cycle behind, so both share one filter pipe.

  // input phase and the late Q input
  logic        odd;
  logic        late_valid;
  logic        late_odd;
  logic [15:0] late_q;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      odd <= 1'b0;
      late_valid <= 1'b0;
      late_odd <= 1'b0;
      late_q <= '0;
    end else begin
      if (in_valid) begin
        odd <= ~odd;
      end
      late_valid <= in_valid;
      late_odd <= odd;
      late_q <= in_q;
    end
  end

  // delay lines
  // The even line holds z[2m-2], z[2m-4] and z[2m-6] when z[2m] arrives, and
  // the odd line z[2m-1] and z[2m-3]. All start from zero.
  logic [15:0] even1_i;
  logic [15:0] even2_i;
  logic [15:0] even3_i;
  logic [15:0] odd1_i;
  logic [15:0] odd3_i;
  logic [15:0] even1_q;
  logic [15:0] even2_q;
  logic [15:0] even3_q;
  logic [15:0] odd1_q;
  logic [15:0] odd3_q;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      even1_i <= '0;
      even2_i <= '0;
      even3_i <= '0;
      odd1_i <= '0;
      odd3_i <= '0;
      even1_q <= '0;
      even2_q <= '0;
      even3_q <= '0;
      odd1_q <= '0;
      odd3_q <= '0;
    end else begin
      if (in_valid & ~odd) begin
        even1_i <= in_i;
        even2_i <= even1_i;
        even3_i <= even2_i;
      end
      if (in_valid & odd) begin
        odd1_i <= in_i;
        odd3_i <= odd1_i;
      end
      if (late_valid & ~late_odd) begin
        even1_q <= late_q;
        even2_q <= even1_q;
        even3_q <= even2_q;
      end
      if (late_valid & late_odd) begin
        odd1_q <= late_q;
        odd3_q <= odd1_q;
      end
    end
  end

  // pre-add the symmetric taps of I or Q
  logic        pick_q;
  logic        pick_valid;
  logic [15:0] pick_in;
  logic [15:0] pick_even1;
  logic [15:0] pick_even2;
  logic [15:0] pick_even3;

  assign pick_q = late_valid & ~late_odd;
  assign pick_valid = (in_valid & ~odd) | pick_q;
  assign pick_in = pick_q ? late_q : in_i;
  assign pick_even1 = pick_q ? even1_q : even1_i;
  assign pick_even2 = pick_q ? even2_q : even2_i;
  assign pick_even3 = pick_q ? even3_q : even3_i;

  logic        sum_valid;
  logic        sum_q;
  logic [16:0] outer;
  logic [16:0] inner;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_q <= 1'b0;
      outer <= '0;
      inner <= '0;
    end else begin
      sum_valid <= pick_valid;
      sum_q <= pick_q;
      outer <= {pick_in[15], pick_in} + {pick_even3[15], pick_even3};
      inner <= {pick_even1[15], pick_even1} + {pick_even2[15], pick_even2};
    end
  end

  // weight the taps and round
  // The centre tap z[2m-3] is still in the odd line in this cycle, because
  // the next odd input shifts it out at the end of the cycle.
  logic [15:0] centre;
  logic [21:0] inner_wide;
  logic [21:0] outer_wide;
  logic [21:0] centre_wide;
  logic [21:0] total;

  assign centre = sum_q ? odd3_q : odd3_i;
  assign inner_wide = {{5{inner[16]}}, inner};
  assign outer_wide = {{5{outer[16]}}, outer};
  assign centre_wide = {{6{centre[15]}}, centre};
  assign total = (inner_wide << 3) + inner_wide - outer_wide + (centre_wide << 4) + 22'd16;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= sum_valid & ~sum_q;
      if (sum_valid & ~sum_q) begin
        out_i <= total[20:5];
      end
      if (sum_valid & sum_q) begin
        out_q <= total[20:5];
      end
    end
  end

endmodule
