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

  // add three rows in carry-save form, giving {carry, sum}
  function automatic logic [1:0][21:0] compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [21:0] sum;
    logic [21:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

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

  // pick the taps of I or Q
  logic        pick_q;
  logic        pick_valid;
  logic [15:0] pick_in;
  logic [15:0] pick_even1;
  logic [15:0] pick_even2;
  logic [15:0] pick_even3;
  logic [15:0] pick_centre;

  assign pick_q = late_valid & ~late_odd;
  assign pick_valid = (in_valid & ~odd) | pick_q;
  assign pick_in = pick_q ? late_q : in_i;
  assign pick_even1 = pick_q ? even1_q : even1_i;
  assign pick_even2 = pick_q ? even2_q : even2_i;
  assign pick_even3 = pick_q ? even3_q : even3_i;
  assign pick_centre = pick_q ? odd3_q : odd3_i;

  // weight the taps in carry-save rows
  // The taps enter as 9 x = 8 x + x and 16 x, the outer pair inverted. The
  // constant row holds the rounding 16 and the +1 of each inversion. The
  // centre tap z[2m-3] stays in the odd line until the next odd input.
  logic [21:0]      in_wide;
  logic [21:0]      even1_wide;
  logic [21:0]      even2_wide;
  logic [21:0]      even3_wide;
  logic [21:0]      centre_wide;
  logic [7:0][21:0] rows;
  logic [1:0][21:0] first;
  logic [1:0][21:0] second;
  logic [1:0][21:0] third;
  logic [1:0][21:0] fourth;
  logic [1:0][21:0] fifth;
  logic [1:0][21:0] sixth;

  assign in_wide = {{6{pick_in[15]}}, pick_in};
  assign even1_wide = {{6{pick_even1[15]}}, pick_even1};
  assign even2_wide = {{6{pick_even2[15]}}, pick_even2};
  assign even3_wide = {{6{pick_even3[15]}}, pick_even3};
  assign centre_wide = {{6{pick_centre[15]}}, pick_centre};
  assign rows[0] = even1_wide << 3;
  assign rows[1] = even1_wide;
  assign rows[2] = even2_wide << 3;
  assign rows[3] = even2_wide;
  assign rows[4] = centre_wide << 4;
  assign rows[5] = ~in_wide;
  assign rows[6] = ~even3_wide;
  assign rows[7] = 22'd18;

  assign first = compress(rows[0], rows[1], rows[2]);
  assign second = compress(rows[3], rows[4], rows[5]);
  assign third = compress(first[0], first[1], second[0]);
  assign fourth = compress(second[1], rows[6], rows[7]);
  assign fifth = compress(third[0], third[1], fourth[0]);
  assign sixth = compress(fifth[0], fifth[1], fourth[1]);

  logic        sum_valid;
  logic        sum_q;
  logic [21:0] row_sum;
  logic [21:0] row_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_q <= 1'b0;
      row_sum <= '0;
      row_carry <= '0;
    end else begin
      sum_valid <= pick_valid;
      sum_q <= pick_q;
      row_sum <= sixth[0];
      row_carry <= sixth[1];
    end
  end

  // add the rows and round
  logic [21:0] total;

  assign total = row_sum + row_carry;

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
