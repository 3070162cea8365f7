// Output skid buffer

module obs_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_next,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             load;

  // move a beat into the output register when it is empty or drains
  assign load = ~out_valid | out_ready;

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (load) begin
      out_valid <= skid_valid | in_valid;
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_valid) begin
        out_data <= in_data;
      end
    end
  end

  // skid register
  // The skid register follows the input while it is empty, so out_ready only
  // steers the valid flags and the output register.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else begin
      skid_valid <= ~load & (skid_valid | in_valid);
      if (~skid_valid) begin
        skid_data <= in_data;
      end
    end
  end

  assign in_ready = ~skid_valid;

  // ready of the next cycle, for registered copies of a stall
  assign in_ready_next = load | ~(skid_valid | in_valid);

endmodule
