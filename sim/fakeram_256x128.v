// Simulation model of fakeram_256x128

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // write the whole word
  always @(posedge clk) begin
    if (ce_in & we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // read the old word, undefined without an access
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
