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

  localparam int LANE_COLS = COLS_PER_TILE / 2;
  localparam int LANE_DROP_W = $clog2(LANE_COLS + 1);

  // SUPPORTED SIZES
  // Only at 8 and 16 columns does each bank of the top serve one lane, so a tile of any other
  // size has no top. The missing module also stops the tools that report $fatal as a warning.
  if (COLS_PER_TILE != 8 && COLS_PER_TILE != 16) begin : g_unsupported_columns
    $fatal(1, "COLS_PER_TILE is %0d, only 8 and 16 are supported", COLS_PER_TILE);
    cols_per_tile_must_be_8_or_16 u_stop ();
  end

  logic                              reset_q;
  logic                              accepting_q;
  logic                              awake_q;
  logic                              awake_next;
  logic                              root_enable;
  logic                              root_clk;
  logic                              busy_q;
  logic                              busy_next;

  logic [COLS_PER_TILE-1:0]          strobe_seen;
  logic [COLS_PER_TILE-1:0]          captured;

  logic                              coinc_enable;
  logic [7:0]                        coinc_window;
  logic [3:0]                        bin_shift;
  logic [COLS_PER_TILE*TIME_W-1:0]   offsets;
  logic                              counter_clear;
  logic [7*32-1:0]                   counts;
  logic                              request_pending;

  logic [COLS_PER_TILE+1:0]          slot_occupied;
  logic [TIME_W-1:0]                 slot_time [COLS_PER_TILE+2];
  logic [COLS_PER_TILE:0]            near;

  logic [COLS_PER_TILE-1:0]          bin_valid_next;
  logic [COLS_PER_TILE-1:0]          bin_valid;
  logic [COLS_PER_TILE*EVENT_W-1:0]  bin_event;
  logic [COLS_PER_TILE-1:0]          overrun;
  logic [COLS_PER_TILE-1:0]          collision;
  logic [COLS_PER_TILE-1:0]          code_error;
  logic [COLS_PER_TILE-1:0]          filtered;
  logic [COLS_PER_TILE-1:0]          out_of_range;
  logic [COLS_PER_TILE-1:0]          holding;
  logic [COLS_PER_TILE-1:0]          guard_live;

  logic [LANE_DROP_W-1:0]            lane0_dropped;
  logic [LANE_DROP_W-1:0]            lane1_dropped;
  logic                              lane0_occupied;
  logic                              lane1_occupied;

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out = '0;

  // FREE-RUNNING CONTROL
  // The reset port goes straight into one register, which resets every other register and opens
  // every gate. Registers clear from the second cycle of a reset on.
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
    accepting_q <= acq & rst_n;
  end

  // WAKE
  // Besides busy, the spacing counters and the counter flags of dropped events keep the root
  // gate open, so that every such register is clocked until it is idle.
  assign awake_next = ~rst_n
                    | reset_q
                    | (|(col_strobe & {COLS_PER_TILE{acq}}))
                    | cfg_valid
                    | request_pending
                    | busy_next
                    | (|guard_live)
                    | (|(filtered | out_of_range));

  always_ff @(posedge clk) begin
    awake_q <= awake_next;
  end

  assign root_enable = awake_q | test_mode;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // GRANTS
  lidar_grant u_grant (
    .clk         (clk),
    .strobe      (col_strobe),
    .strobe_seen (strobe_seen),
    .grant       (col_grant)
  );

  // A strobe is taken when acq was high and the tile was out of reset in its cycle.
  assign captured = strobe_seen & {COLS_PER_TILE{accepting_q}};

  // NEIGHBOR SLOTS
  lidar_neighbor u_west (
    .clk           (clk),
    .reset         (reset_q),
    .scan_en       (scan_en),
    .strobe        (nbw_strobe),
    .acq           (acq),
    .coarse        (nbw_coarse),
    .fine          (nbw_fine),
    .slot_occupied (slot_occupied[0]),
    .slot_time     (slot_time[0])
  );

  lidar_neighbor u_east (
    .clk           (clk),
    .reset         (reset_q),
    .scan_en       (scan_en),
    .strobe        (nbe_strobe),
    .acq           (acq),
    .coarse        (nbe_coarse),
    .fine          (nbe_fine),
    .slot_occupied (slot_occupied[COLS_PER_TILE+1]),
    .slot_time     (slot_time[COLS_PER_TILE+1])
  );

  // COLUMNS
  // Slot index c+1 is local column c; index 0 and the last are the neighbor copies.
  for (genvar column = 0; column < COLS_PER_TILE; column++) begin : g_column
    logic [ROW_IDX_W-1:0] bin_row;
    logic [BIN_W-1:0]     bin_index;

    lidar_column u_column (
      .clk            (clk),
      .root_clk       (root_clk),
      .reset          (reset_q),
      .scan_en        (scan_en),
      .strobe         (col_strobe[column]),
      .acq            (acq),
      .coarse         (col_coarse[column*COARSE_W +: COARSE_W]),
      .fine           (col_fine[column*FINE_W +: FINE_W]),
      .row            (col_row[column*ROW_W +: ROW_W]),
      .captured       (captured[column]),
      .coinc_enable   (coinc_enable),
      .offset         (offsets[column*TIME_W +: TIME_W]),
      .bin_shift      (bin_shift),
      .slot_occupied  (slot_occupied[column+1]),
      .slot_time      (slot_time[column+1]),
      .near_west      (near[column]),
      .near_east      (near[column+1]),
      .bin_valid_next (bin_valid_next[column]),
      .bin_valid      (bin_valid[column]),
      .bin_row        (bin_row),
      .bin_index      (bin_index),
      .overrun        (overrun[column]),
      .collision      (collision[column]),
      .code_error     (code_error[column]),
      .filtered       (filtered[column]),
      .out_of_range   (out_of_range[column]),
      .holding        (holding[column]),
      .guard_live     (guard_live[column])
    );

    assign bin_event[column*EVENT_W +: EVENT_W] = {COL_IDX_W'(column), bin_row, bin_index};
  end

  // COINCIDENCE COMPARES
  // One compare per column boundary, shared by the columns on both sides.
  for (genvar boundary = 0; boundary <= COLS_PER_TILE; boundary++) begin : g_boundary
    lidar_coincidence_compare u_compare (
      .west_occupied (slot_occupied[boundary]),
      .west_time     (slot_time[boundary]),
      .east_occupied (slot_occupied[boundary+1]),
      .east_time     (slot_time[boundary+1]),
      .window        (coinc_window),
      .near          (near[boundary])
    );
  end

  // EVENT LANES
  lidar_lane #(
    .INPUTS (LANE_COLS)
  ) u_lane0 (
    .clk           (root_clk),
    .reset         (reset_q),
    .in_valid_next (bin_valid_next[LANE_COLS-1:0]),
    .in_valid      (bin_valid[LANE_COLS-1:0]),
    .in_data       (bin_event[LANE_COLS*EVENT_W-1:0]),
    .ev_valid      (ev0_valid),
    .ev_data       (ev0_data),
    .ev_ready      (ev0_ready),
    .dropped       (lane0_dropped),
    .occupied      (lane0_occupied)
  );

  lidar_lane #(
    .INPUTS (LANE_COLS)
  ) u_lane1 (
    .clk           (root_clk),
    .reset         (reset_q),
    .in_valid_next (bin_valid_next[COLS_PER_TILE-1:LANE_COLS]),
    .in_valid      (bin_valid[COLS_PER_TILE-1:LANE_COLS]),
    .in_data       (bin_event[COLS_PER_TILE*EVENT_W-1:LANE_COLS*EVENT_W]),
    .ev_valid      (ev1_valid),
    .ev_data       (ev1_data),
    .ev_ready      (ev1_ready),
    .dropped       (lane1_dropped),
    .occupied      (lane1_occupied)
  );

  // COUNTERS
  lidar_counters #(
    .LANE_DROP_W (LANE_DROP_W)
  ) u_counters (
    .clk           (root_clk),
    .reset         (reset_q),
    .clear         (counter_clear),
    .strobes       (captured),
    .collisions    (collision),
    .code_errors   (code_error),
    .overruns      (overrun),
    .filtered      (filtered),
    .out_of_range  (out_of_range),
    .lane0_dropped (lane0_dropped),
    .lane1_dropped (lane1_dropped),
    .counts        (counts)
  );

  // CONFIGURATION
  lidar_config u_config (
    .clk             (clk),
    .root_clk        (root_clk),
    .reset           (reset_q),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .request_pending (request_pending),
    .coinc_enable    (coinc_enable),
    .coinc_window    (coinc_window),
    .bin_shift       (bin_shift),
    .offsets         (offsets),
    .counter_clear   (counter_clear),
    .counts          (counts)
  );

  // BUSY
  assign busy_next = (|holding) | lane0_occupied | lane1_occupied;

  always_ff @(posedge root_clk) begin
    if (reset_q) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
    end
  end

  assign busy = busy_q;

endmodule
