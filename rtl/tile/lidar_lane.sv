// Event lane: 16-entry FIFO taking several events a cycle, drained by valid/ready.
module lidar_lane
  import lidar_pkg::*;
#(
  parameter int INPUTS = COLS_PER_TILE / 2
) (
  input  logic                        clk,
  input  logic                        reset,

  // BINNED EVENTS, ASCENDING COLUMNS
  input  logic [INPUTS-1:0]           in_valid_next,
  input  logic [INPUTS-1:0]           in_valid,
  input  logic [INPUTS*EVENT_W-1:0]   in_data,

  // LANE PORT
  output logic                        ev_valid,
  output logic [EVENT_W-1:0]          ev_data,
  input  logic                        ev_ready,

  // STATUS
  output logic [$clog2(INPUTS+1)-1:0] dropped,
  output logic                        occupied
);

  localparam int DEPTH = 16;
  localparam int POINTER_W = 4;
  localparam int POSITION_W = $clog2(INPUTS);
  localparam int TOTAL_W = $clog2(INPUTS + 1);
  localparam int LEVEL_W = $clog2(DEPTH + 1);
  localparam int FILL_W = $clog2(DEPTH + INPUTS + 1);

  logic [TOTAL_W-1:0]    running;
  logic [POSITION_W-1:0] position_next [INPUTS];
  logic [POSITION_W-1:0] position_q [INPUTS];
  logic [TOTAL_W-1:0]    total_q;

  logic [LEVEL_W-1:0]    level_q;
  logic [LEVEL_W-1:0]    room;
  logic [FILL_W-1:0]     fill;
  logic [LEVEL_W-1:0]    stored;
  logic [LEVEL_W-1:0]    stored_after_read;
  logic                  valid_q;
  logic                  pop;

  logic [POINTER_W-1:0]  write_pointer_q;
  logic [POINTER_W-1:0]  read_pointer_q;
  logic [POINTER_W-1:0]  next_read_pointer;
  logic [POINTER_W-1:0]  slot [INPUTS];
  logic [INPUTS-1:0]     accept;
  logic [DEPTH-1:0]      write_enable;
  logic [EVENT_W-1:0]    write_data [DEPTH];
  logic [EVENT_W-1:0]    entry_q [DEPTH];

  logic [EVENT_W-1:0]    first_write;
  logic [EVENT_W-1:0]    after_read;
  logic [EVENT_W-1:0]    head_q;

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
    if (reset) begin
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
  // Room is counted at the start of the cycle, so a read in the same cycle frees none of it.
  assign room = LEVEL_W'(DEPTH) - level_q;

  assign fill = FILL_W'(level_q) + FILL_W'(total_q);

  assign stored = (fill > FILL_W'(DEPTH)) ? LEVEL_W'(DEPTH) : fill[LEVEL_W-1:0];

  assign stored_after_read = stored - LEVEL_W'(1);

  assign dropped = (fill > FILL_W'(DEPTH)) ? TOTAL_W'(fill - FILL_W'(DEPTH)) : '0;

  assign pop = valid_q & ev_ready;

  // Both outcomes are ready before the read, which only selects between them.
  always_ff @(posedge clk) begin
    if (reset) begin
      level_q <= '0;
      valid_q <= 1'b0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
    end else begin
      level_q <= pop ? stored_after_read : stored;
      valid_q <= pop ? (stored_after_read != '0) : (stored != '0);
      read_pointer_q <= pop ? next_read_pointer : read_pointer_q;
      write_pointer_q <= write_pointer_q + POINTER_W'(stored - level_q);
    end
  end

  // STORAGE
  always_comb begin
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      accept[input_index] = in_valid[input_index] & (LEVEL_W'(position_q[input_index]) < room);
      slot[input_index] = write_pointer_q + POINTER_W'(position_q[input_index]);
    end

    for (int entry = 0; entry < DEPTH; entry++) begin
      write_enable[entry] = 1'b0;
      write_data[entry] = '0;
      for (int input_index = 0; input_index < INPUTS; input_index++) begin
        if (accept[input_index] && (slot[input_index] == POINTER_W'(entry))) begin
          write_enable[entry] = 1'b1;
          write_data[entry] = write_data[entry] | in_data[input_index*EVENT_W +: EVENT_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_enable[entry]) begin
        entry_q[entry] <= write_data[entry];
      end
    end
  end

  // HEAD
  // A copy of the oldest entry drives the port, so the read only reaches a few registers.
  assign next_read_pointer = read_pointer_q + POINTER_W'(1);

  always_comb begin
    first_write = '0;
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      if (in_valid[input_index] && (position_q[input_index] == '0)) begin
        first_write = first_write | in_data[input_index*EVENT_W +: EVENT_W];
      end
    end
  end

  assign after_read = (level_q > LEVEL_W'(1)) ? entry_q[next_read_pointer] : first_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
    end else if (pop) begin
      head_q <= after_read;
    end else if (level_q == '0) begin
      head_q <= first_write;
    end
  end

  assign ev_valid = valid_q;
  assign ev_data = head_q;

  assign occupied = (level_q != '0);

endmodule
