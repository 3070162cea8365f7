// Simulation model of fakeram7_128x64

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:127];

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
      rd_out <= {64{1'bx}};
    end
  end

endmodule
