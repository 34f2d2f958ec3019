// Histogram bank: one 128 x 64 register file with separate read and write clocks.
module hist_ram
  import lidar_pkg::*;
(
  input  logic                   rclk,
  input  logic                   ren,
  input  logic [WORD_ADDR_W-1:0] raddr,
  output logic [WORD_W-1:0]      rdata,
  input  logic                   wclk,
  input  logic                   wen,
  input  logic [WORD_ADDR_W-1:0] waddr,
  input  logic [WORD_W-1:0]      wdata,
  input  logic [WORD_W-1:0]      wmask
);

  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
