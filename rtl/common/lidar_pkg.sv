// Sizes shared by the column tile and the top.
package lidar_pkg;

  // ARRAY
  localparam int COLS_PER_TILE = 16;          // 8 or 16
  localparam int NUM_TILES = 8;
  localparam int NUM_COLS = NUM_TILES * COLS_PER_TILE;
  localparam int ROWS = 64;

  // COLUMN INPUTS
  localparam int COARSE_W = 10;
  localparam int FINE_W = 15;
  localparam int ROW_W = 9;
  localparam int TIME_W = 14;                 // 16 x coarse + fine

  // EVENTS
  localparam int COL_IDX_W = 4;
  localparam int ROW_IDX_W = 6;
  localparam int BIN_W = 5;
  localparam int EVENT_W = COL_IDX_W + ROW_IDX_W + BIN_W;

  // HISTOGRAM BANKS
  localparam int BANKS_PER_TILE = COLS_PER_TILE / 4;
  localparam int NUM_BANKS = NUM_TILES * BANKS_PER_TILE;
  localparam int WORDS = 128;
  localparam int WORD_ADDR_W = 7;
  localparam int WORD_W = 64;
  localparam int COUNT_W = 16;
  localparam int FRAME_WORDS = NUM_BANKS * WORDS;

  // FRAME CONTROL
  localparam int ACQ_DELAY = 3;               // frame_start to first taken strobe

  // CONFIGURATION PORT
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_DATA_W = 16;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_OWN_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = NUM_TILES * TILE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

endpackage
