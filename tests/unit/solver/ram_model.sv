// Behavioural single-port SRAM

module ram_model #(
  parameter int ADDR_BITS = 7,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,
  output logic [DATA_BITS-1:0] rdata
);

  logic [DATA_BITS-1:0] mem [1 << ADDR_BITS];

  // Return noise after a cycle without a read, so that stale data is caught
  function automatic logic [DATA_BITS-1:0] noise();
    logic [DATA_BITS-1:0] value;
    for (int index = 0; index < DATA_BITS; index += 32) begin
      value[index +: 32] = $urandom;
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (ce & we) begin
      mem[addr] <= wdata;
    end
    if (ce & ~we) begin
      rdata <= mem[addr];
    end else begin
      rdata <= noise();
    end
  end

endmodule
