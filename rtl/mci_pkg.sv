// -----------------------------------------------------------------------------
// mci_pkg.sv    Interpolator parameters and field widths
// -----------------------------------------------------------------------------

package mci_pkg;

  // Pixel lanes and beat
  localparam int LANES          = 4;
  localparam int PIXEL_BITS     = 16;
  localparam int BEAT_BITS      = LANES * PIXEL_BITS;

  // Window banks and footprints
  localparam int BANKS          = 6;
  localparam int WORD_BITS      = 32;
  localparam int BANK_ADDR_BITS = 8;
  localparam int RING_COLUMNS   = 96;
  localparam int WINDOW_LINES   = 16;
  localparam int SHIFT_LINES    = 9;
  localparam int COLOC_LINES    = 8;
  localparam int LINE_PIXELS    = 12;
  localparam int LINE_BITS      = LINE_PIXELS * PIXEL_BITS;

  // Block schedule and latency
  localparam int BLOCK_CYCLES   = 18;
  localparam int LANE_STAGES    = 8;
  localparam int HOLD_STAGES    = 14;
  localparam int LATENCY        = 29;

  // Picture limits
  localparam int MAX_TILES      = 30;
  localparam int MAX_BLOCK_ROWS = 135;

  // Read manager
  localparam int MAX_BURSTS     = 48;

  // Offset clamps in eighth pixels
  localparam int OFFSET_X_MIN   = -120;
  localparam int OFFSET_X_MAX   = 119;
  localparam int OFFSET_Y_MIN   = -32;
  localparam int OFFSET_Y_MAX   = 31;

endpackage
