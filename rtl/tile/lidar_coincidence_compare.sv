// Coincidence test between the slots on either side of one column boundary.
module lidar_coincidence_compare
  import lidar_pkg::*;
(
  input  logic              west_occupied,
  input  logic [TIME_W-1:0] west_time,
  input  logic              east_occupied,
  input  logic [TIME_W-1:0] east_time,
  input  logic [7:0]        window,
  output logic              near
);

  logic [TIME_W:0]   difference;
  logic              negative;
  logic [TIME_W-1:0] magnitude;
  logic              in_window;

  // DISTANCE
  assign difference = {1'b0, west_time} - {1'b0, east_time};

  assign negative = difference[TIME_W];

  // A negative difference is inverted, not negated, which gives |d| - 1 and turns <= into <.
  assign magnitude = negative ? ~difference[TIME_W-1:0] : difference[TIME_W-1:0];

  assign in_window = (magnitude[TIME_W-1:8] == '0)
                & ((magnitude[7:0] < window) | (~negative & (magnitude[7:0] == window)));

  assign near = west_occupied & east_occupied & in_window;

endmodule
