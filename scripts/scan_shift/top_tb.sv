// Scan shift bench of the top netlist with the tile netlists inside it.
module top_tb;

  localparam int CHAINS = 40;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift clock of 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Functional inputs stay open, so that any path from them into a chain in shift mode shows as unknown.
  lidar_top dut (
    .clk        (clk),
    .rst_core_n (1'b1),
    .rst_ctrl_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  shift_checker #(.CHAINS(CHAINS)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
