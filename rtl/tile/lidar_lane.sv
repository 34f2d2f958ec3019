// Event lane: 16-entry FIFO taking several events a cycle, drained by valid/ready.
module lidar_lane
  import lidar_pkg::*;
#(
  parameter int INPUTS = COLS_PER_TILE / 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // BINNED EVENTS, ASCENDING COLUMNS
  input  logic [INPUTS-1:0]         in_valid_next,
  input  logic [INPUTS-1:0]         in_valid,
  input  logic [INPUTS*EVENT_W-1:0] in_data,

  // LANE PORT
  output logic                      ev_valid,
  output logic [EVENT_W-1:0]        ev_data,
  input  logic                      ev_ready,

  // STATUS
  output logic [$clog2(INPUTS+1)-1:0] dropped,
  output logic                      occupied
);

  localparam int DEPTH = 16;
  localparam int POSITION_W = $clog2(INPUTS);
  localparam int TOTAL_W = $clog2(INPUTS + 1);
  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int TARGET_W = $clog2(DEPTH + INPUTS + 1);

  logic [TOTAL_W-1:0]    running;
  logic [POSITION_W-1:0] position_next [INPUTS];
  logic [POSITION_W-1:0] position_q [INPUTS];
  logic [TOTAL_W-1:0]    total_q;

  logic [LEVEL_W-1:0]    level_q;
  logic [TARGET_W-1:0]   fill;
  logic [LEVEL_W-1:0]    stored;
  logic [LEVEL_W-1:0]    level_next;
  logic                  valid_q;
  logic                  pop;

  logic [TARGET_W-1:0]   target [INPUTS];
  logic [EVENT_W-1:0]    write_data [DEPTH];
  logic [EVENT_W-1:0]    candidate [DEPTH+1];
  logic [EVENT_W-1:0]    entry_q [DEPTH];

  // WRITE POSITIONS
  // Counted a cycle ahead from the next valid bits, so the write stage holds no prefix count.
  always_comb begin
    running = '0;
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      position_next[input_index] = running[POSITION_W-1:0];
      running = running + TOTAL_W'(in_valid_next[input_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_q <= '0;
      for (int input_index = 0; input_index < INPUTS; input_index++) begin
        position_q[input_index] <= '0;
      end
    end else begin
      total_q <= running;
      for (int input_index = 0; input_index < INPUTS; input_index++) begin
        position_q[input_index] <= position_next[input_index];
      end
    end
  end

  // LEVEL
  // Room is counted at the start of the cycle; a read in the same cycle frees none of it.
  assign fill = TARGET_W'(level_q) + TARGET_W'(total_q);

  assign stored = (fill > TARGET_W'(DEPTH)) ? LEVEL_W'(DEPTH) : fill[LEVEL_W-1:0];

  assign dropped = (fill > TARGET_W'(DEPTH)) ? TOTAL_W'(fill - TARGET_W'(DEPTH)) : '0;

  assign pop = valid_q & ev_ready;

  assign level_next = stored - LEVEL_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= '0;
      valid_q <= 1'b0;
    end else begin
      level_q <= level_next;
      valid_q <= (level_next != '0);
    end
  end

  // ENTRIES
  // Entry 0 is the head and drives the port; a read shifts every entry down by one.
  always_comb begin
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      target[input_index] = TARGET_W'(level_q) + TARGET_W'(position_q[input_index]);
    end

    for (int entry = 0; entry < DEPTH; entry++) begin
      write_data[entry] = '0;
      for (int input_index = 0; input_index < INPUTS; input_index++) begin
        if (in_valid[input_index] && (target[input_index] == TARGET_W'(entry))) begin
          write_data[entry] = write_data[entry] | in_data[input_index*EVENT_W +: EVENT_W];
        end
      end
      candidate[entry] = write_data[entry];
      if (LEVEL_W'(entry) < level_q) begin
        candidate[entry] = candidate[entry] | entry_q[entry];
      end
    end
    candidate[DEPTH] = '0;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_q[entry] <= pop ? candidate[entry+1] : candidate[entry];
    end
  end

  assign ev_valid = valid_q;
  assign ev_data = entry_q[0];

  assign occupied = (level_q != '0);

endmodule
