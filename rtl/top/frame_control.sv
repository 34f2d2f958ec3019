// Frame controller: sweep, acquisition window, drain, readout start and the frame counters.
module frame_control
  import lidar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   frame_start,
  input  logic                   ctrl_post,

  // REGISTER BUS
  input  logic [31:0]            acq_cycles,
  input  logic                   write_accept,
  input  logic                   write_in_flight,
  output logic [2:0]             state,
  output logic [31:0]            frame_count,
  output logic [31:0]            missed_starts,

  // STATUS FOR THE CONTROL DOMAIN
  output logic                   status_ready,
  output logic [2:0]             status_state,

  // ACTIVITY
  input  logic [NUM_TILES-1:0]   tile_busy,
  input  logic [2*NUM_TILES-1:0] lane_busy,
  input  logic [NUM_BANKS-1:0]   engine_busy,

  // READOUT
  input  logic                   sweep_done,
  input  logic                   readout_done,
  output logic                   readout_start,

  // TILES
  output logic [NUM_TILES-1:0]   tile_acq,
  output logic [NUM_TILES-1:0]   tile_accept
);

  localparam logic [2:0] FRAME_SWEEP = 3'd0;
  localparam logic [2:0] FRAME_IDLE = 3'd1;
  localparam logic [2:0] FRAME_ARM = 3'd2;
  localparam logic [2:0] FRAME_ACQUIRE = 3'd3;
  localparam logic [2:0] FRAME_DRAIN = 3'd4;
  localparam logic [2:0] FRAME_READOUT = 3'd5;

  // Events need four cycles from the last taken strobe to show in all_empty_q (acq
  // register, capture, tile busy register, activity register), so eight quiet cycles
  // cover the round trip with margin.
  localparam logic [3:0] DRAIN_QUIET = 4'd8;

  // FREE-RUNNING STATE
  logic [2:0]           state_q;
  logic [2:0]           state_next;
  logic                 first_q;
  logic                 acq_q;
  logic                 acq_next;
  logic                 accept_q;
  logic [NUM_TILES-1:0] tile_acq_q;
  logic [NUM_TILES-1:0] tile_accept_q;
  logic                 missed_pulse_q;
  logic                 missed_pulse_next;
  logic                 frame_done_q;
  logic                 frame_done_next;
  logic                 readout_start_q;
  logic                 status_ready_q;
  logic [2:0]           status_state_q;
  logic                 enable_q;
  logic                 gated_clk;

  // GATED COUNTERS
  logic [31:0]          count_q;
  logic [31:0]          frame_count_q;
  logic [31:0]          missed_q;
  logic [3:0]           quiet_q;
  logic [NUM_TILES-1:0] activity_q;
  logic                 all_empty_q;
  logic                 drain_done;

  // NEXT STATE
  assign acq_next = first_q ? acq_cycles != 32'd0 : count_q > 32'd1;
  assign drain_done = all_empty_q && quiet_q == DRAIN_QUIET - 4'd1;

  always_comb begin
    state_next = state_q;
    case (state_q)
      FRAME_SWEEP: begin
        if (sweep_done)
          state_next = FRAME_IDLE;
      end

      FRAME_IDLE: begin
        if (frame_start)
          state_next = (write_in_flight || write_accept) ? FRAME_ARM : FRAME_ACQUIRE;
      end

      FRAME_ARM: begin
        if (!write_in_flight)
          state_next = FRAME_ACQUIRE;
      end

      FRAME_ACQUIRE: begin
        if (!acq_next)
          state_next = FRAME_DRAIN;
      end

      FRAME_DRAIN: begin
        if (drain_done)
          state_next = FRAME_READOUT;
      end

      FRAME_READOUT: begin
        if (readout_done)
          state_next = FRAME_IDLE;
      end

      default: begin
        state_next = FRAME_SWEEP;
      end
    endcase
  end

  assign missed_pulse_next = frame_start && state_q != FRAME_IDLE;
  assign frame_done_next = state_q == FRAME_READOUT && readout_done;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= FRAME_SWEEP;
      first_q <= 1'b0;
      acq_q <= 1'b0;
      accept_q <= 1'b0;
      tile_acq_q <= '0;
      tile_accept_q <= '0;
      missed_pulse_q <= 1'b0;
      frame_done_q <= 1'b0;
      readout_start_q <= 1'b0;
      status_ready_q <= 1'b0;
      status_state_q <= FRAME_SWEEP;
    end else begin
      state_q <= state_next;
      first_q <= state_q != FRAME_ACQUIRE && state_next == FRAME_ACQUIRE;
      acq_q <= state_q == FRAME_ACQUIRE && acq_next;
      accept_q <= state_next != FRAME_SWEEP && state_next != FRAME_READOUT;
      tile_acq_q <= {NUM_TILES{acq_q}};
      tile_accept_q <= {NUM_TILES{accept_q}};
      missed_pulse_q <= missed_pulse_next;
      frame_done_q <= frame_done_next;
      readout_start_q <= state_q == FRAME_DRAIN && drain_done;

      if (ctrl_post) begin
        status_ready_q <= state_q != FRAME_SWEEP;
        status_state_q <= state_q;
      end
    end
  end

  // CLOCK GATE
  always_ff @(posedge clk) begin
    enable_q <= !rst_n || missed_pulse_next || frame_done_next
             || state_next == FRAME_ACQUIRE || state_next == FRAME_DRAIN;
  end

  clock_gate u_frame_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // COUNTERS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      frame_count_q <= '0;
      missed_q <= '0;
      quiet_q <= '0;
      activity_q <= '0;
      all_empty_q <= 1'b0;
    end else begin
      if (frame_done_q && frame_count_q != '1)
        frame_count_q <= frame_count_q + 32'd1;

      if (missed_pulse_q && missed_q != '1)
        missed_q <= missed_q + 32'd1;

      if (state_q == FRAME_DRAIN && all_empty_q)
        quiet_q <= quiet_q + 4'd1;
      else
        quiet_q <= '0;

      for (int k = 0; k < NUM_TILES; k++)
        activity_q[k] <= tile_busy[k] || (|lane_busy[2*k +: 2]) || (|engine_busy[k*BANKS_PER_TILE +: BANKS_PER_TILE]);

      all_empty_q <= !(|activity_q);
    end
  end

  // Loaded in the first acquisition cycle, so that the gate opens from a registered state.
  always_ff @(posedge gated_clk) begin
    if (first_q)
      count_q <= acq_cycles;
    else
      count_q <= count_q - 32'd1;
  end

  // OUTPUTS
  assign state = state_q;
  assign frame_count = frame_count_q;
  assign missed_starts = missed_q;
  assign status_ready = status_ready_q;
  assign status_state = status_state_q;
  assign readout_start = readout_start_q;
  assign tile_acq = tile_acq_q;
  assign tile_accept = tile_accept_q;

endmodule
