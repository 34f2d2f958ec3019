// Recharge grant pipeline, three free-running flops a column without reset.
module lidar_grant
  import lidar_pkg::*;
(
  input  logic                     clk,
  input  logic [COLS_PER_TILE-1:0] strobe,
  output logic [COLS_PER_TILE-1:0] strobe_seen,
  output logic [COLS_PER_TILE-1:0] grant
);

  logic [COLS_PER_TILE-1:0] stage1_q;
  logic [COLS_PER_TILE-1:0] stage2_q;
  logic [COLS_PER_TILE-1:0] stage3_q;

  // No reset: every strobe is granted, also in reset, and the strobes flush the stages.
  always_ff @(posedge clk) begin
    stage1_q <= strobe;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign strobe_seen = stage1_q;
  assign grant = stage3_q;

endmodule
