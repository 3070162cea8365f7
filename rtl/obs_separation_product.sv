// Separation complex product

module obs_separation_product (
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,

  input  logic signed [15:0] coef_i,
  input  logic signed [15:0] coef_q,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,

  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  // Partial products
  // Each 16 x 16 product is split on the sample into an upper signed byte and
  // a lower unsigned byte, so one stage holds a 16 x 8 multiply and the next
  // the sums.
  logic signed [8:0]  sample_i_low;
  logic signed [8:0]  sample_q_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;

  assign sample_i_low = {1'b0, sample_i[7:0]};
  assign sample_q_low = {1'b0, sample_q[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      ii_high <= '0;
      ii_low <= '0;
      qq_high <= '0;
      qq_low <= '0;
      iq_high <= '0;
      iq_low <= '0;
      qi_high <= '0;
      qi_low <= '0;
    end else if (enable) begin
      ii_high <= coef_i * $signed(sample_i[15:8]);
      ii_low <= coef_i * sample_i_low;
      qq_high <= coef_q * $signed(sample_q[15:8]);
      qq_low <= coef_q * sample_q_low;
      iq_high <= coef_i * $signed(sample_q[15:8]);
      iq_low <= coef_i * sample_q_low;
      qi_high <= coef_q * $signed(sample_i[15:8]);
      qi_low <= coef_q * sample_i_low;
    end
  end

  // sum the parts of coef * sample
  always_ff @(posedge clk) begin
    if (rst) begin
      product_i <= '0;
      product_q <= '0;
    end else if (enable) begin
      product_i <= (33'(ii_high) <<< 8) + 33'(ii_low) - (33'(qq_high) <<< 8) - 33'(qq_low);
      product_q <= (33'(iq_high) <<< 8) + 33'(iq_low) + (33'(qi_high) <<< 8) + 33'(qi_low);
    end
  end

endmodule
