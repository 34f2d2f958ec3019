// Column stimulus: drives the strobes scheduled for each cycle in the middle of that cycle.
module column_driver
  import lidar_pkg::*;
  import lidar_stimulus_pkg::*;
(
  input  logic                        clk,
  input  longint                      cycle,
  output logic [NUM_COLS-1:0]         col_strobe,
  output logic [NUM_COLS*COARSE_W-1:0] col_coarse,
  output logic [NUM_COLS*FINE_W-1:0]  col_fine,
  output logic [NUM_COLS*ROW_W-1:0]   col_row
);

  column_stimulus stimulus;
  int unsigned noise_percent = 0;

  initial begin
    col_strobe = '0;
    col_coarse = '0;
    col_fine = '0;
    col_row = '0;
  end

  // DRIVE
  always @(negedge clk) begin
    logic [NUM_COLS-1:0] strobe;
    strobe = '0;

    // data of idle columns is free, so noise tests that only strobed data is used
    if (noise_percent != 0) begin
      for (int c = 0; c < NUM_COLS; c++) begin
        if ($urandom_range(99) < noise_percent) begin
          col_coarse[COARSE_W*c +: COARSE_W] = COARSE_W'($urandom);
          col_fine[FINE_W*c +: FINE_W] = FINE_W'($urandom);
          col_row[ROW_W*c +: ROW_W] = ROW_W'($urandom);
        end
      end
    end

    if (stimulus != null && stimulus.schedule.exists(cycle)) begin
      strobe_item_t items[$];
      items = stimulus.schedule[cycle];
      foreach (items[i]) begin
        strobe_item_t item;
        item = items[i];
        strobe[item.col] = 1'b1;
        col_coarse[COARSE_W*item.col +: COARSE_W] = item.coarse;
        col_fine[FINE_W*item.col +: FINE_W] = item.fine;
        col_row[ROW_W*item.col +: ROW_W] = item.row;
      end
      stimulus.schedule.delete(cycle);
    end
    col_strobe = strobe;
  end

endmodule
