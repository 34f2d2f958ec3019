// Input register of one tile event lane, beside the tile's south edge.
module lane_input
  import lidar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   accept,            // frame state allows events

  // TILE LANE
  input  logic                   ev_valid,
  input  logic [EVENT_W-1:0]     ev_data,
  output logic                   ev_ready,

  // TO THE BANKS
  output logic                   take,              // an event enters the register this cycle
  output logic [1:0]             take_bank,
  output logic                   valid,
  output logic [1:0]             bank,
  output logic [WORD_ADDR_W-1:0] word,
  output logic [1:0]             slot
);

  logic                   enable_q;
  logic                   gated_clk;
  logic                   ready_q;
  logic                   valid_q;
  logic [1:0]             bank_q;
  logic [WORD_ADDR_W-1:0] word_q;
  logic [1:0]             slot_q;

  // EVENT FIELDS
  // Columns and rows inside one macropixel share a histogram.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COL_IDX_W-1:0]   event_col;
  logic [ROW_IDX_W-1:0]   event_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BIN_W-1:0]       event_bin;

  assign event_col = ev_data[EVENT_W-1 -: COL_IDX_W];
  assign event_row = ev_data[BIN_W +: ROW_IDX_W];
  assign event_bin = ev_data[BIN_W-1:0];

  // CLOCK GATE
  // The enable is registered, so ready rises two cycles after valid, and the register
  // is clocked in every cycle in which an event can enter or leave.
  always_ff @(posedge clk) begin
    enable_q <= !rst_n || ev_valid;
  end

  clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // REGISTER
  assign take = ev_valid && ready_q;
  assign take_bank = event_col[3:2];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= accept && ev_valid;
      valid_q <= take;
    end

    bank_q <= event_col[3:2];
    word_q <= {event_row[ROW_IDX_W-1:2], event_bin[BIN_W-1:2]};
    slot_q <= event_bin[1:0];
  end

  // ASSERTIONS
  lane_gate_closed : assert property (@(posedge clk) disable iff (scan_en)
    rst_n && !ev_valid |=> !enable_q);

  assign ev_ready = ready_q;
  assign valid = valid_q;
  assign bank = bank_q;
  assign word = word_q;
  assign slot = slot_q;

endmodule
