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
  input  logic [TOP_SCAN_CHAINS-1:0]          scan_in,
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

endmodule
