// Top: eight column tiles, histogram banks, frame control, readout and control port.
module lidar_top
  import lidar_pkg::*;
(
  // CLOCK, RESETS, TEST
  input  logic                                clk,
  input  logic                                rst_core_n,
  input  logic                                rst_ctrl_n,
  input  logic                                scan_en,
  input  logic                                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]          scan_out,

  // COLUMNS
  input  logic [NUM_COLS-1:0]                 col_strobe,
  input  logic [NUM_COLS*COARSE_W-1:0]        col_coarse,
  input  logic [NUM_COLS*FINE_W-1:0]          col_fine,
  input  logic [NUM_COLS*ROW_W-1:0]           col_row,
  output logic [NUM_COLS-1:0]                 col_grant,

  // FRAME
  input  logic                                frame_start,
  output logic                                ctrl_phase,

  // READOUT STREAM
  output logic                                ro_valid,
  output logic [WORD_W-1:0]                   ro_data,
  output logic                                ro_last,
  input  logic                                ro_ready,

  // AXI4-LITE SLAVE ON CLK_CTRL
  input  logic                                axil_awvalid,
  output logic                                axil_awready,
  input  logic [15:0]                         axil_awaddr,
  input  logic                                axil_wvalid,
  output logic                                axil_wready,
  input  logic [31:0]                         axil_wdata,
  input  logic [3:0]                          axil_wstrb,
  output logic                                axil_bvalid,
  input  logic                                axil_bready,
  output logic [1:0]                          axil_bresp,
  input  logic                                axil_arvalid,
  output logic                                axil_arready,
  input  logic [15:0]                         axil_araddr,
  output logic                                axil_rvalid,
  input  logic                                axil_rready,
  output logic [31:0]                         axil_rdata,
  output logic [1:0]                          axil_rresp
);

  localparam int HALF_TILES = NUM_TILES / 2;

  // SUPPORTED SIZES
  // At 12 columns bank 1 would take events from both lanes, and a bank serves one lane only.
  // The missing module also stops the tools that report $fatal as a warning.
  if (COLS_PER_TILE != 8 && COLS_PER_TILE != 16) begin : g_unsupported_columns
    $fatal(1, "COLS_PER_TILE is %0d, only 8 and 16 are supported", COLS_PER_TILE);
    cols_per_tile_must_be_8_or_16 u_stop ();
  end

  // CLOCKS AND RESETS
  logic [NUM_TILES-1:0] tile_rst_n;
  logic                 core_rst_n;
  logic                 ctrl_reset;
  logic                 ctrl_gate_enable;
  logic                 ctrl_follow;
  logic                 ctrl_post;
  logic                 clk_ctrl;

  clock_reset u_clock_reset (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .rst_ctrl_n       (rst_ctrl_n),
    .test_mode        (test_mode),
    .tile_rst_n       (tile_rst_n),
    .core_rst_n       (core_rst_n),
    .ctrl_reset       (ctrl_reset),
    .ctrl_gate_enable (ctrl_gate_enable),
    .ctrl_phase       (ctrl_phase),
    .ctrl_follow      (ctrl_follow),
    .ctrl_post        (ctrl_post)
  );

  // The constraints define the control clock on this instance's output.
  clock_gate u_ctrl_clock_gate (
    .clk         (clk),
    .enable      (ctrl_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_ctrl)
  );

  // CONTROL PORT
  logic        req_valid;
  logic        req_write;
  logic        req_tile;
  logic [2:0]  req_tile_index;
  logic [7:0]  req_reg;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;
  logic        bus_idle;
  logic        status_ready;
  logic [2:0]  status_state;

  axil_slave u_axil_slave (
    .clk            (clk_ctrl),
    .reset          (ctrl_reset),
    .scan_en        (scan_en),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_tile       (req_tile),
    .req_tile_index (req_tile_index),
    .req_reg        (req_reg),
    .req_wdata      (req_wdata),
    .resp_valid     (resp_valid),
    .resp_error     (resp_error),
    .resp_rdata     (resp_rdata),
    .bus_idle       (bus_idle),
    .core_ready     (status_ready),
    .frame_state    (status_state)
  );

  // REGISTER BUS
  logic [2:0]                      frame_state;
  logic [31:0]                     frame_count;
  logic [31:0]                     missed_starts;
  logic [31:0]                     acq_cycles;
  logic                            write_accept;
  logic                            write_in_flight;
  logic [NUM_TILES-1:0]            cfg_valid;
  logic [NUM_TILES-1:0]            cfg_write;
  logic [NUM_TILES*CFG_ADDR_W-1:0] cfg_addr;
  logic [NUM_TILES*CFG_DATA_W-1:0] cfg_wdata;
  logic [NUM_TILES-1:0]            cfg_rvalid;
  logic [NUM_TILES*CFG_DATA_W-1:0] cfg_rdata;

  register_bus u_register_bus (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ctrl_follow     (ctrl_follow),
    .ctrl_post       (ctrl_post),
    .write_claim     (axil_awready),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_tile        (req_tile),
    .req_tile_index  (req_tile_index),
    .req_reg         (req_reg),
    .req_wdata       (req_wdata),
    .resp_valid      (resp_valid),
    .resp_error      (resp_error),
    .resp_rdata      (resp_rdata),
    .idle            (bus_idle),
    .frame_state     (frame_state),
    .frame_count     (frame_count),
    .missed_starts   (missed_starts),
    .acq_cycles      (acq_cycles),
    .write_accept    (write_accept),
    .write_in_flight (write_in_flight),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

  // FRAME CONTROLLER
  logic [NUM_TILES-1:0]   tile_busy;
  logic [2*NUM_TILES-1:0] lane_busy;
  logic [NUM_BANKS-1:0]   engine_busy;
  logic                   sweep_done;
  logic                   readout_done;
  logic                   readout_start;
  logic [NUM_TILES-1:0]   tile_acq;
  logic [NUM_TILES-1:0]   tile_accept;

  frame_control u_frame_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .ctrl_post       (ctrl_post),
    .acq_cycles      (acq_cycles),
    .write_accept    (write_accept),
    .write_in_flight (write_in_flight),
    .state           (frame_state),
    .frame_count     (frame_count),
    .missed_starts   (missed_starts),
    .status_ready    (status_ready),
    .status_state    (status_state),
    .tile_busy       (tile_busy),
    .lane_busy       (lane_busy),
    .engine_busy     (engine_busy),
    .sweep_done      (sweep_done),
    .readout_done    (readout_done),
    .readout_start   (readout_start),
    .tile_acq        (tile_acq),
    .tile_accept     (tile_accept)
  );

  // READOUT
  logic [1:0]             cmd_half;
  logic [NUM_TILES-1:0]   cmd_tiles;
  logic                   cmd_sweep;
  logic [1:0]             cmd_bank;
  logic [WORD_ADDR_W-1:0] cmd_addr;
  logic [1:0]             half_data_valid;
  logic [2*WORD_W-1:0]    half_data;
  logic [NUM_TILES-1:0]   node_valid;
  logic                   node_sweep [2];
  logic [1:0]             node_bank [2];
  logic [WORD_ADDR_W-1:0] node_addr [2];
  logic [NUM_TILES-1:0]   node_clear_read;
  logic [NUM_TILES-1:0]   node_data_valid;
  logic [NUM_TILES*WORD_W-1:0] node_data;

  readout_control u_readout_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (readout_start),
    .sweep_done      (sweep_done),
    .done            (readout_done),
    .cmd_half        (cmd_half),
    .cmd_tiles       (cmd_tiles),
    .cmd_sweep       (cmd_sweep),
    .cmd_bank        (cmd_bank),
    .cmd_addr        (cmd_addr),
    .half_data_valid (half_data_valid),
    .half_data       (half_data),
    .ro_valid        (ro_valid),
    .ro_data         (ro_data),
    .ro_last         (ro_last),
    .ro_ready        (ro_ready)
  );

  for (genvar h = 0; h < 2; h++) begin : g_half
    readout_half_node #(
      .TILES (HALF_TILES)
    ) u_readout_half_node (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .cmd_half        (cmd_half[h]),
      .cmd_tiles       (cmd_tiles[h*HALF_TILES +: HALF_TILES]),
      .cmd_sweep       (cmd_sweep),
      .cmd_bank        (cmd_bank),
      .cmd_addr        (cmd_addr),
      .tile_valid      (node_valid[h*HALF_TILES +: HALF_TILES]),
      .tile_sweep      (node_sweep[h]),
      .tile_bank       (node_bank[h]),
      .tile_addr       (node_addr[h]),
      .tile_clear_read (node_clear_read[h*HALF_TILES +: HALF_TILES]),
      .tile_data_valid (node_data_valid[h*HALF_TILES +: HALF_TILES]),
      .tile_data       (node_data[h*HALF_TILES*WORD_W +: HALF_TILES*WORD_W]),
      .data_valid      (half_data_valid[h]),
      .data            (half_data[h*WORD_W +: WORD_W])
    );
  end

  // TILES AND THEIR BANKS
  // Tile chains are joined to the top's ports in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_TILES*TILE_SCAN_CHAINS-1:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
    localparam int FIRST = k * COLS_PER_TILE;
    localparam int LAST = FIRST + COLS_PER_TILE - 1;

    logic                   nbw_strobe;
    logic [COARSE_W-1:0]    nbw_coarse;
    logic [FINE_W-1:0]      nbw_fine;
    logic                   nbe_strobe;
    logic [COARSE_W-1:0]    nbe_coarse;
    logic [FINE_W-1:0]      nbe_fine;
    logic                   ev_valid [2];
    logic [EVENT_W-1:0]     ev_data [2];
    logic                   ev_ready [2];
    logic                   lane_take [2];
    logic [1:0]             lane_take_bank [2];
    logic                   lane_valid [2];
    logic [1:0]             lane_bank [2];
    logic [WORD_ADDR_W-1:0] lane_word [2];
    logic [1:0]             lane_slot [2];
    logic [BANKS_PER_TILE-1:0] read_valid;
    logic [WORD_ADDR_W-1:0]    read_addr;
    logic [BANKS_PER_TILE-1:0] clear_valid;
    logic [WORD_ADDR_W-1:0]    clear_addr;
    logic [BANKS_PER_TILE*WORD_W-1:0] bank_rdata;

    // NEIGHBOR COLUMNS
    // Copies of the adjacent tiles' edge columns, tied low at the array's edges.
    if (k > 0) begin : g_west
      assign nbw_strobe = col_strobe[FIRST-1];
      assign nbw_coarse = col_coarse[(FIRST-1)*COARSE_W +: COARSE_W];
      assign nbw_fine = col_fine[(FIRST-1)*FINE_W +: FINE_W];
    end else begin : g_west_edge
      assign nbw_strobe = 1'b0;
      assign nbw_coarse = '0;
      assign nbw_fine = '0;
    end

    if (k < NUM_TILES - 1) begin : g_east
      assign nbe_strobe = col_strobe[LAST+1];
      assign nbe_coarse = col_coarse[(LAST+1)*COARSE_W +: COARSE_W];
      assign nbe_fine = col_fine[(LAST+1)*FINE_W +: FINE_W];
    end else begin : g_east_edge
      assign nbe_strobe = 1'b0;
      assign nbe_coarse = '0;
      assign nbe_fine = '0;
    end

    lidar_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_rst_n[k]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in[k*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out   (tile_scan_out[k*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .col_strobe (col_strobe[FIRST +: COLS_PER_TILE]),
      .col_coarse (col_coarse[FIRST*COARSE_W +: COLS_PER_TILE*COARSE_W]),
      .col_fine   (col_fine[FIRST*FINE_W +: COLS_PER_TILE*FINE_W]),
      .col_row    (col_row[FIRST*ROW_W +: COLS_PER_TILE*ROW_W]),
      .col_grant  (col_grant[FIRST +: COLS_PER_TILE]),
      .nbw_strobe (nbw_strobe),
      .nbw_coarse (nbw_coarse),
      .nbw_fine   (nbw_fine),
      .nbe_strobe (nbe_strobe),
      .nbe_coarse (nbe_coarse),
      .nbe_fine   (nbe_fine),
      .acq        (tile_acq[k]),
      .busy       (tile_busy[k]),
      .ev0_valid  (ev_valid[0]),
      .ev0_data   (ev_data[0]),
      .ev0_ready  (ev_ready[0]),
      .ev1_valid  (ev_valid[1]),
      .ev1_data   (ev_data[1]),
      .ev1_ready  (ev_ready[1]),
      .cfg_valid  (cfg_valid[k]),
      .cfg_write  (cfg_write[k]),
      .cfg_addr   (cfg_addr[k*CFG_ADDR_W +: CFG_ADDR_W]),
      .cfg_wdata  (cfg_wdata[k*CFG_DATA_W +: CFG_DATA_W]),
      .cfg_rvalid (cfg_rvalid[k]),
      .cfg_rdata  (cfg_rdata[k*CFG_DATA_W +: CFG_DATA_W])
    );

    // LANE INPUT REGISTERS
    for (genvar l = 0; l < 2; l++) begin : g_lane
      lane_input u_lane_input (
        .clk       (clk),
        .rst_n     (tile_rst_n[k]),
        .scan_en   (scan_en),
        .accept    (tile_accept[k]),
        .ev_valid  (ev_valid[l]),
        .ev_data   (ev_data[l]),
        .ev_ready  (ev_ready[l]),
        .take      (lane_take[l]),
        .take_bank (lane_take_bank[l]),
        .valid     (lane_valid[l]),
        .bank      (lane_bank[l]),
        .word      (lane_word[l]),
        .slot      (lane_slot[l])
      );

      assign lane_busy[2*k + l] = lane_valid[l];
    end

    // READOUT NODE
    readout_tile_node u_readout_tile_node (
      .clk         (clk),
      .rst_n       (tile_rst_n[k]),
      .scan_en     (scan_en),
      .incoming    (cmd_tiles[k]),
      .cmd_valid   (node_valid[k]),
      .cmd_sweep   (node_sweep[k / HALF_TILES]),
      .cmd_bank    (node_bank[k / HALF_TILES]),
      .cmd_addr    (node_addr[k / HALF_TILES]),
      .read_valid  (read_valid),
      .read_addr   (read_addr),
      .clear_valid (clear_valid),
      .clear_addr  (clear_addr),
      .bank_rdata  (bank_rdata),
      .clear_read  (node_clear_read[k]),
      .data_valid  (node_data_valid[k]),
      .data        (node_data[k*WORD_W +: WORD_W])
    );

    // BANKS
    // Lane 0 carries local columns 0 to C/2-1 and so feeds the lower half of the banks.
    for (genvar b = 0; b < BANKS_PER_TILE; b++) begin : g_bank
      localparam int LANE = (4 * b >= COLS_PER_TILE / 2) ? 1 : 0;

      histogram_bank u_bank (
        .clk            (clk),
        .rst_n          (tile_rst_n[k]),
        .scan_en        (scan_en),
        .event_incoming (lane_take[LANE] && lane_take_bank[LANE] == 2'(b)),
        .event_valid    (lane_valid[LANE] && lane_bank[LANE] == 2'(b)),
        .event_word     (lane_word[LANE]),
        .event_slot     (lane_slot[LANE]),
        .read_valid     (read_valid[b]),
        .read_addr      (read_addr),
        .clear_valid    (clear_valid[b]),
        .clear_addr     (clear_addr),
        .rdata          (bank_rdata[b*WORD_W +: WORD_W]),
        .busy           (engine_busy[k*BANKS_PER_TILE + b])
      );

      // After a cycle in which the lane offered an event its register is clocked, and the
      // bank sees an event only if one for it was taken then. The engine's gate opens on
      // that take, so no event reaches a closed engine. The check waits for the reset pin,
      // since the lane register keeps its start value until the reset clears it.
      bank_event_taken : assert property (@(posedge clk) disable iff (scan_en || !rst_core_n)
        $past(ev_valid[LANE]) && tile_rst_n[k] && !(lane_take[LANE] && lane_take_bank[LANE] == 2'(b))
        |=> !u_bank.event_valid);
    end
  end

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out = '0;

endmodule
