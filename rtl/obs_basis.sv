// Basis window

module obs_basis
  import obs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [127:0]                reference_rdata,
  input  logic [127:0]                product_self_rdata,
  input  logic [127:0]                product_cross_rdata,
  input  logic [127:0]                band_store_rdata,

  input  logic [3:0]                  sample_phase,
  input  logic                        row_advance,
  input  logic [3:0]                  store_phase,
  input  logic                        store_advance,

  output logic [32*COLUMNS-1:0]       basis,
  output logic [32*MAC_LANES-1:0]     samples
);

  localparam int TERMS = 3;
  localparam int TAPS = 4;

  // Band store rows that the lane samples of one cycle can span, and the
  // oldest slot that a lane can reach
  localparam int STORE_ROWS = (MAC_LANES + 2) / 4 + 1;
  localparam int STORE_TOP = 4 * (STORE_ROWS - 1);
  localparam int STORE_LOW = STORE_TOP - (MAC_LANES - 1);

  // Previous rows of the basis terms, slot 0 is never a tap
  logic [127:0] current [TERMS];
  logic [95:0]  previous [TERMS];

  assign current[0] = reference_rdata;
  assign current[1] = product_self_rdata;
  assign current[2] = product_cross_rdata;

  for (genvar term = 0; term < TERMS; term++) begin : g_previous
    always_ff @(posedge clk) begin
      if (rst) begin
        previous[term] <= '0;
      end else if (row_advance) begin
        previous[term] <= current[term][127:32];
      end
    end
  end

  // Window shift, tap d of sample phase p at window slot 3 + p - d. The
  // phases come one-hot, so each column is a flat AND-OR behind the SRAM.
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [223:0] window;

    assign window = {current[term], previous[term]};

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      always_comb begin
        basis[32 * (TAPS * term + tap) +: 32] = '0;
        for (int phase = 0; phase < 4; phase++) begin
          basis[32 * (TAPS * term + tap) +: 32] |= {32{sample_phase[phase]}} & window[32 * (3 + phase - tap) +: 32];
        end
      end
    end
  end

  // Band store rows, oldest slot first in the window
  logic [32*(STORE_TOP-STORE_LOW)-1:0] store_previous;
  logic [32*(STORE_TOP-STORE_LOW)+127:0] store_window;

  assign store_window = {band_store_rdata, store_previous};

  always_ff @(posedge clk) begin
    if (rst) begin
      store_previous <= '0;
    end else if (store_advance) begin
      store_previous <= store_window[32*(STORE_TOP-STORE_LOW)+127:128];
    end
  end

  // Lane j takes the sample MAC_LANES - 1 - j before the top sample
  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_sample
    always_comb begin
      samples[32 * lane +: 32] = '0;
      for (int phase = 0; phase < 4; phase++) begin
        samples[32 * lane +: 32] |= {32{store_phase[phase]}} & store_window[32 * (lane + phase) +: 32];
      end
    end
  end

endmodule
