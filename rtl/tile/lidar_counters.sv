// Seven saturating event counters with registered per-cycle increments.
module lidar_counters
  import lidar_pkg::*;
#(
  parameter int LANE_DROP_W = $clog2(COLS_PER_TILE / 2 + 1)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     clear,

  // EVENT FLAGS
  input  logic [COLS_PER_TILE-1:0] strobes,
  input  logic [COLS_PER_TILE-1:0] collisions,
  input  logic [COLS_PER_TILE-1:0] code_errors,
  input  logic [COLS_PER_TILE-1:0] overruns,
  input  logic [COLS_PER_TILE-1:0] filtered,
  input  logic [COLS_PER_TILE-1:0] out_of_range,
  input  logic [LANE_DROP_W-1:0]   lane0_dropped,
  input  logic [LANE_DROP_W-1:0]   lane1_dropped,

  // VALUES
  output logic [7*32-1:0]          counts
);

  localparam int COUNTERS = 7;
  localparam int COUNTER_W = 32;
  localparam int INCREMENT_W = $clog2(COLS_PER_TILE + 1);

  logic [COLS_PER_TILE-1:0] flags [COUNTERS-1];
  logic [INCREMENT_W-1:0]   increment [COUNTERS];
  logic [INCREMENT_W-1:0]   increment_q [COUNTERS];
  logic [COUNTER_W:0]       sum [COUNTERS];
  logic [COUNTER_W-1:0]     count_q [COUNTERS];

  // PER-CYCLE INCREMENTS
  assign flags[0] = strobes;
  assign flags[1] = collisions;
  assign flags[2] = code_errors;
  assign flags[3] = overruns;
  assign flags[4] = filtered;
  assign flags[5] = out_of_range;

  always_comb begin
    for (int counter = 0; counter < COUNTERS - 1; counter++) begin
      increment[counter] = '0;
      for (int column = 0; column < COLS_PER_TILE; column++) begin
        increment[counter] = increment[counter] + INCREMENT_W'(flags[counter][column]);
      end
    end
    increment[COUNTERS-1] = INCREMENT_W'(lane0_dropped) + INCREMENT_W'(lane1_dropped);
  end

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (reset) begin
        increment_q[counter] <= '0;
      end else begin
        increment_q[counter] <= increment[counter];
      end
    end
  end

  // SATURATING COUNTERS
  // A clear wins over the increment of the same cycle.
  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      sum[counter] = {1'b0, count_q[counter]} + (COUNTER_W + 1)'(increment_q[counter]);
    end
  end

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (reset || clear) begin
        count_q[counter] <= '0;
      end else if (sum[counter][COUNTER_W]) begin
        count_q[counter] <= '1;
      end else begin
        count_q[counter] <= sum[counter][COUNTER_W-1:0];
      end
    end
  end

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      counts[counter*COUNTER_W +: COUNTER_W] = count_q[counter];
    end
  end

endmodule
