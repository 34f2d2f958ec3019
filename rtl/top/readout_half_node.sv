// Readout node for one half of the spine: forks commands to four tiles and merges their words.
module readout_half_node
  import lidar_pkg::*;
#(
  parameter int TILES = 4
)
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // COMMAND FROM THE SEQUENCER
  input  logic                     cmd_half,        // the command is for a tile of this half
  input  logic [TILES-1:0]         cmd_tiles,
  input  logic                     cmd_sweep,
  input  logic [1:0]               cmd_bank,
  input  logic [WORD_ADDR_W-1:0]   cmd_addr,

  // COMMAND TO THE TILE NODES
  output logic [TILES-1:0]         tile_valid,
  output logic                     tile_sweep,
  output logic [1:0]               tile_bank,
  output logic [WORD_ADDR_W-1:0]   tile_addr,

  // WORDS FROM THE TILE NODES
  input  logic [TILES-1:0]         tile_clear_read,  // tile word valid in the next cycle
  input  logic [TILES-1:0]         tile_data_valid,
  input  logic [TILES*WORD_W-1:0]  tile_data,
  output logic                     data_valid,
  output logic [WORD_W-1:0]        data
);

  logic                   enable_q;
  logic                   gated_clk;
  logic [TILES-1:0]       tile_valid_q;
  logic                   sweep_q;
  logic [1:0]             bank_q;
  logic [WORD_ADDR_W-1:0] addr_q;
  logic                   data_valid_q;
  logic [WORD_W-1:0]      data_q;
  logic [WORD_W-1:0]      merged;

  // CLOCK GATE
  always_ff @(posedge clk) begin
    enable_q <= !rst_n || cmd_half || (|tile_valid_q) || (|tile_clear_read) || (|tile_data_valid) || data_valid_q;
  end

  clock_gate u_node_clock_gate (
    .clk         (clk),
    .enable      (enable_q | cmd_half),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // COMMAND FORK
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tile_valid_q <= '0;
      data_valid_q <= 1'b0;
    end else begin
      tile_valid_q <= cmd_half ? cmd_tiles : '0;
      data_valid_q <= |tile_data_valid;
    end

    sweep_q <= cmd_sweep;
    bank_q <= cmd_bank;
    addr_q <= cmd_addr;
    data_q <= merged;
  end

  // WORD MERGE
  // At most one tile holds a word in any cycle, since every bank is the same number of
  // stages from the stream port.
  always_comb begin
    merged = '0;
    for (int t = 0; t < TILES; t++) begin
      if (tile_data_valid[t])
        merged = merged | tile_data[t*WORD_W +: WORD_W];
    end
  end

  // ASSERTIONS
  // After a cycle without reset, command or word the node has no work, unless a command
  // arrives.
  half_gate_closed : assert property (@(posedge clk) disable iff (scan_en)
    rst_n && !cmd_half && tile_valid_q == '0 && tile_clear_read == '0 && tile_data_valid == '0 && !data_valid_q
    |=> cmd_half || !enable_q);

  assign tile_valid = tile_valid_q;
  assign tile_sweep = sweep_q;
  assign tile_bank = bank_q;
  assign tile_addr = addr_q;
  assign data_valid = data_valid_q;
  assign data = data_q;

endmodule
