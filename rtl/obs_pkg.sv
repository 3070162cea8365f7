// Meadowlark-OBS package

package obs_pkg;

  // MAC lanes, 3 to 6
  localparam int MAC_LANES = 3;

  // Sizes
  localparam int CAPTURE_SAMPLES = 2048;
  localparam int BAND_SAMPLES = 512;
  localparam int LAGS = 16;
  localparam int ALIGN_SAMPLES = 497;
  localparam int COLUMNS = 12;
  localparam int ENTRIES = 90;
  localparam int GRAM_ENTRIES = 78;
  localparam int COEF_BEATS = 24;

  // Word widths
  localparam int LANE_ACC_BITS = 36;
  localparam int SUM_BITS = 64;
  localparam int COEF_BITS = 32;

  // Update phases, as reported in STATE
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_DEMUX = 3'd2;
  localparam logic [2:0] PHASE_ALIGN = 3'd3;
  localparam logic [2:0] PHASE_ACCUMULATE = 3'd4;
  localparam logic [2:0] PHASE_SOLVE = 3'd5;
  localparam logic [2:0] PHASE_COEF = 3'd6;
  localparam logic [2:0] PHASE_SEPARATE = 3'd7;

endpackage
