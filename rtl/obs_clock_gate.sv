// Integrated clock gate

module obs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic force_open,
  output logic gclk
);

  logic cell_enable;

  // open the gate during the domain's reset
  // Gated flip-flops must see their synchronous reset, so force_open is held
  // high while the clock's domain is in reset.
  assign cell_enable = enable | force_open;

  ICGx2_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(cell_enable),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
