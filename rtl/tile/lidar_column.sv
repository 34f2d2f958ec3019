// Column front end, coincidence slot and first binning stages of one column.
module lidar_column
  import lidar_pkg::*;
(
  input  logic                  clk,
  input  logic                  root_clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // COLUMN INPUTS
  input  logic                  strobe,
  input  logic                  acq,
  input  logic [COARSE_W-1:0]   coarse,
  input  logic [FINE_W-1:0]     fine,
  input  logic [ROW_W-1:0]      row,
  input  logic                  captured,

  // CONFIGURATION
  input  logic                  coinc_enable,
  input  logic [TIME_W-1:0]     offset,
  input  logic [3:0]            bin_shift,

  // COINCIDENCE
  output logic                  slot_occupied,
  output logic [TIME_W-1:0]     slot_time,
  input  logic                  near_west,
  input  logic                  near_east,

  // BINNED EVENT
  output logic                  bin_valid_next,
  output logic                  bin_valid,
  output logic [ROW_IDX_W-1:0]  bin_row,
  output logic [BIN_W-1:0]      bin_index,

  // COUNTER FLAGS
  output logic                  overrun,
  output logic                  collision,
  output logic                  code_error,
  output logic                  filtered,
  output logic                  out_of_range,

  // ACTIVITY
  output logic                  holding,
  output logic                  guard_live
);

  localparam int FINE_COUNT_W = TIME_W - COARSE_W;

  logic                    capture_enable;
  logic                    capture_clk;
  logic [COARSE_W-1:0]     capture_coarse_q;
  logic [FINE_W-1:0]       capture_fine_q;
  logic [ROW_W-1:0]        capture_row_q;

  logic [2:0]              guard_q;
  logic                    accepted;
  logic [FINE_COUNT_W-1:0] fine_count;
  logic                    row_event;
  logic                    row_collision;
  logic                    row_error;
  logic [2:0]              first_term;
  logic [4:0]              second_term;
  logic [5:0]              third_term;

  logic                    decode_valid_q;
  logic                    decode_event_q;
  logic                    decode_collision_q;
  logic                    decode_error_q;
  logic [TIME_W-1:0]       decode_time_q;
  logic [2:0]              decode_first_q;
  logic [4:0]              decode_second_q;
  logic [5:0]              decode_third_q;
  logic [ROW_IDX_W-1:0]    decode_row;

  logic                    slot_occupied_q;
  logic                    slot_event_q;
  logic                    slot_hit_q;
  logic [2:0]              slot_age_q;
  logic [TIME_W-1:0]       slot_time_q;
  logic [ROW_IDX_W-1:0]    slot_row_q;
  logic                    slot_last;
  logic                    hit;
  logic                    keep;
  logic                    drop;

  logic                    range_valid_q;
  logic                    filtered_q;
  logic [TIME_W:0]         range_difference_q;
  logic [ROW_IDX_W-1:0]    range_row_q;
  logic [TIME_W-1:0]       shifted;
  logic                    in_range;

  logic                    bin_valid_q;
  logic                    out_of_range_q;
  logic [ROW_IDX_W-1:0]    bin_row_q;
  logic [BIN_W-1:0]        bin_index_q;

  // CAPTURE
  assign capture_enable = (strobe & acq) | reset;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_coarse_q <= coarse;
    capture_fine_q <= fine;
    capture_row_q <= row;
  end

  // OVERRUN SPACING
  always_ff @(posedge root_clk) begin
    if (reset) begin
      guard_q <= '0;
    end else if (captured) begin
      guard_q <= 3'd7;
    end else if (guard_q != '0) begin
      guard_q <= guard_q - 3'd1;
    end
  end

  assign overrun = captured & (guard_q != '0);

  assign accepted = captured & ~overrun;

  assign guard_live = captured | (guard_q[2:1] != '0);

  // DECODE
  lidar_fine_count u_fine_count (
    .fine  (capture_fine_q),
    .count (fine_count)
  );

  lidar_row_decode u_row_decode (
    .row         (capture_row_q),
    .row_event   (row_event),
    .collision   (row_collision),
    .code_error  (row_error),
    .first_term  (first_term),
    .second_term (second_term),
    .third_term  (third_term)
  );

  always_ff @(posedge root_clk) begin
    if (reset) begin
      decode_valid_q <= 1'b0;
      decode_event_q <= 1'b0;
      decode_collision_q <= 1'b0;
      decode_error_q <= 1'b0;
    end else begin
      decode_valid_q <= accepted;
      decode_event_q <= accepted & row_event;
      decode_collision_q <= accepted & row_collision;
      decode_error_q <= accepted & row_error;
    end
  end

  always_ff @(posedge root_clk) begin
    if (accepted) begin
      decode_time_q <= {capture_coarse_q, fine_count};
      decode_first_q <= first_term;
      decode_second_q <= second_term;
      decode_third_q <= third_term;
    end
  end

  // Row index of a valid event, whose rank fits in six bits.
  assign decode_row = ROW_IDX_W'(decode_first_q) + ROW_IDX_W'(decode_second_q) + decode_third_q;

  assign collision = decode_collision_q;
  assign code_error = decode_error_q;

  // COINCIDENCE SLOT
  assign slot_last = slot_occupied_q & (slot_age_q == 3'd7);

  assign hit = slot_hit_q | near_west | near_east;

  always_ff @(posedge root_clk) begin
    if (reset) begin
      slot_occupied_q <= 1'b0;
      slot_event_q <= 1'b0;
      slot_hit_q <= 1'b0;
      slot_age_q <= '0;
    end else if (decode_valid_q) begin
      slot_occupied_q <= 1'b1;
      slot_event_q <= decode_event_q;
      slot_hit_q <= 1'b0;
      slot_age_q <= '0;
    end else if (slot_occupied_q) begin
      slot_occupied_q <= ~slot_last;
      slot_hit_q <= hit;
      slot_age_q <= slot_age_q + 3'd1;
    end
  end

  always_ff @(posedge root_clk) begin
    if (decode_valid_q) begin
      slot_time_q <= decode_time_q;
      slot_row_q <= decode_row;
    end
  end

  assign slot_occupied = slot_occupied_q;
  assign slot_time = slot_time_q;

  // DECISION
  assign keep = slot_last & slot_event_q & (~coinc_enable | hit);

  assign drop = slot_last & slot_event_q & coinc_enable & ~hit;

  // RANGE
  always_ff @(posedge root_clk) begin
    if (reset) begin
      range_valid_q <= 1'b0;
      filtered_q <= 1'b0;
    end else begin
      range_valid_q <= keep;
      filtered_q <= drop;
    end
  end

  always_ff @(posedge root_clk) begin
    if (slot_last) begin
      range_difference_q <= {1'b0, slot_time_q} - {1'b0, offset};
      range_row_q <= slot_row_q;
    end
  end

  assign filtered = filtered_q;

  assign shifted = range_difference_q[TIME_W-1:0] >> bin_shift;

  assign in_range = ~range_difference_q[TIME_W] & (shifted[TIME_W-1:BIN_W] == '0);

  assign bin_valid_next = range_valid_q & in_range;

  // BIN
  always_ff @(posedge root_clk) begin
    if (reset) begin
      bin_valid_q <= 1'b0;
      out_of_range_q <= 1'b0;
    end else begin
      bin_valid_q <= bin_valid_next;
      out_of_range_q <= range_valid_q & ~in_range;
    end
  end

  always_ff @(posedge root_clk) begin
    if (bin_valid_next) begin
      bin_row_q <= range_row_q;
      bin_index_q <= shifted[BIN_W-1:0];
    end
  end

  assign bin_valid = bin_valid_q;
  assign bin_row = bin_row_q;
  assign bin_index = bin_index_q;
  assign out_of_range = out_of_range_q;

  // ACTIVITY
  assign holding = captured | decode_valid_q | slot_occupied_q | range_valid_q | bin_valid_q;

endmodule
