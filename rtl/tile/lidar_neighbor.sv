// Copy of an adjacent tile's edge column, held in a coincidence slot behind its own gate.
module lidar_neighbor
  import lidar_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // NEIGHBOR COLUMN
  input  logic                strobe,
  input  logic                acq,
  input  logic [COARSE_W-1:0] coarse,
  input  logic [FINE_W-1:0]   fine,

  // SLOT
  output logic                slot_occupied,
  output logic [TIME_W-1:0]   slot_time
);

  localparam int FINE_COUNT_W = TIME_W - COARSE_W;

  logic                    strobe_acq;
  logic                    held_q;
  logic                    held_next;
  logic                    neighbor_enable;
  logic                    neighbor_clk;

  logic                    strobe_q;
  logic                    captured;
  logic [COARSE_W-1:0]     capture_coarse_q;
  logic [FINE_W-1:0]       capture_fine_q;
  logic [2:0]              guard_q;
  logic                    accepted;
  logic [FINE_COUNT_W-1:0] fine_count;

  logic                    decode_valid_q;
  logic [TIME_W-1:0]       decode_time_q;

  logic                    slot_occupied_q;
  logic [2:0]              slot_age_q;
  logic [TIME_W-1:0]       slot_time_q;
  logic                    slot_last;

  // GATE
  // Open for a strobe and while a stage or the spacing counter needs a clock next cycle.
  assign strobe_acq = strobe & acq;

  assign neighbor_enable = strobe_acq | held_q | reset;

  clock_gate u_neighbor_gate (
    .clk         (clk),
    .enable      (neighbor_enable),
    .test_enable (scan_en),
    .gated_clk   (neighbor_clk)
  );

  assign held_next = strobe_acq
                   | strobe_q
                   | decode_valid_q
                   | (slot_occupied_q & ~slot_last)
                   | (guard_q[2:1] != '0);

  always_ff @(posedge neighbor_clk) begin
    if (reset) begin
      held_q <= 1'b0;
    end else begin
      held_q <= held_next;
    end
  end

  // CAPTURE
  // The reset register is one cycle behind rst_n, so it refuses a strobe of a reset cycle here.
  always_ff @(posedge neighbor_clk) begin
    strobe_q <= strobe_acq;
    capture_coarse_q <= coarse;
    capture_fine_q <= fine;
  end

  // OVERRUN SPACING
  always_ff @(posedge neighbor_clk) begin
    if (reset) begin
      guard_q <= '0;
    end else if (captured) begin
      guard_q <= 3'd7;
    end else if (guard_q != '0) begin
      guard_q <= guard_q - 3'd1;
    end
  end

  assign captured = strobe_q & ~reset;

  assign accepted = captured & (guard_q == '0);

  // DECODE
  lidar_fine_count u_fine_count (
    .fine  (capture_fine_q),
    .count (fine_count)
  );

  always_ff @(posedge neighbor_clk) begin
    if (reset) begin
      decode_valid_q <= 1'b0;
    end else begin
      decode_valid_q <= accepted;
    end
  end

  always_ff @(posedge neighbor_clk) begin
    if (accepted) begin
      decode_time_q <= {capture_coarse_q, fine_count};
    end
  end

  // SLOT
  assign slot_last = slot_occupied_q & (slot_age_q == 3'd7);

  always_ff @(posedge neighbor_clk) begin
    if (reset) begin
      slot_occupied_q <= 1'b0;
      slot_age_q <= '0;
    end else if (decode_valid_q) begin
      slot_occupied_q <= 1'b1;
      slot_age_q <= '0;
    end else if (slot_occupied_q) begin
      slot_occupied_q <= ~slot_last;
      slot_age_q <= slot_age_q + 3'd1;
    end
  end

  always_ff @(posedge neighbor_clk) begin
    if (decode_valid_q) begin
      slot_time_q <= decode_time_q;
    end
  end

  assign slot_occupied = slot_occupied_q;
  assign slot_time = slot_time_q;

endmodule
