// Column tile: front ends, grants, coincidence filter, binning and two event lanes.
module lidar_tile
  import lidar_pkg::*;
(
  // CLOCK, RESET, TEST
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]         scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]         scan_out,

  // COLUMNS
  input  logic [COLS_PER_TILE-1:0]            col_strobe,
  input  logic [COLS_PER_TILE*COARSE_W-1:0]   col_coarse,
  input  logic [COLS_PER_TILE*FINE_W-1:0]     col_fine,
  input  logic [COLS_PER_TILE*ROW_W-1:0]      col_row,
  output logic [COLS_PER_TILE-1:0]            col_grant,

  // NEIGHBOR COLUMNS
  input  logic                                nbw_strobe,
  input  logic [COARSE_W-1:0]                 nbw_coarse,
  input  logic [FINE_W-1:0]                   nbw_fine,
  input  logic                                nbe_strobe,
  input  logic [COARSE_W-1:0]                 nbe_coarse,
  input  logic [FINE_W-1:0]                   nbe_fine,

  // ACQUISITION
  input  logic                                acq,
  output logic                                busy,

  // EVENT LANES
  output logic                                ev0_valid,
  output logic [EVENT_W-1:0]                  ev0_data,
  input  logic                                ev0_ready,
  output logic                                ev1_valid,
  output logic [EVENT_W-1:0]                  ev1_data,
  input  logic                                ev1_ready,

  // CONFIGURATION
  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [CFG_ADDR_W-1:0]               cfg_addr,
  input  logic [CFG_DATA_W-1:0]               cfg_wdata,
  output logic                                cfg_rvalid,
  output logic [CFG_DATA_W-1:0]               cfg_rdata
);

endmodule
