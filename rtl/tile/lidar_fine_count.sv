// Fine time from a thermometer code by counting its ones.
module lidar_fine_count
  import lidar_pkg::*;
(
  input  logic [FINE_W-1:0]          fine,
  output logic [TIME_W-COARSE_W-1:0] count
);

  // BUBBLE TOLERANT COUNT
  always_comb begin
    count = '0;
    for (int bit_index = 0; bit_index < FINE_W; bit_index++) begin
      count = count + (TIME_W - COARSE_W)'(fine[bit_index]);
    end
  end

endmodule
