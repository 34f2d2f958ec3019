// Readout node beside one tile: drives its banks' read and clear ports and registers the word read.
module readout_tile_node
  import lidar_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // COMMAND FROM THE HALF NODE
  input  logic                            incoming,         // the half node takes a command for this tile
  input  logic                            cmd_valid,
  input  logic                            cmd_sweep,
  input  logic [1:0]                      cmd_bank,
  input  logic [WORD_ADDR_W-1:0]          cmd_addr,

  // BANK PORTS
  output logic [BANKS_PER_TILE-1:0]       read_valid,
  output logic [WORD_ADDR_W-1:0]          read_addr,
  output logic [BANKS_PER_TILE-1:0]       clear_valid,
  output logic [WORD_ADDR_W-1:0]          clear_addr,
  input  logic [BANKS_PER_TILE*WORD_W-1:0] bank_rdata,

  // WORD TO THE HALF NODE
  output logic                            clear_read,       // word valid in the next cycle
  output logic                            data_valid,
  output logic [WORD_W-1:0]               data
);

  logic                      enable_q;
  logic                      gated_clk;
  logic [BANKS_PER_TILE-1:0] read_valid_q;
  logic [WORD_ADDR_W-1:0]    read_addr_q;
  logic [BANKS_PER_TILE-1:0] clear_valid_q;
  logic [WORD_ADDR_W-1:0]    clear_addr_q;
  logic                      clear_read_q;
  logic                      data_valid_q;
  logic [WORD_W-1:0]         data_q;
  logic [WORD_W-1:0]         selected;

  // CLOCK GATE
  always_ff @(posedge clk) begin
    enable_q <= !rst_n || incoming || cmd_valid || (|read_valid_q) || clear_read_q;
  end

  clock_gate u_node_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // READ, THEN CLEAR IN THE NEXT CYCLE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      clear_valid_q <= '0;
      clear_read_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS_PER_TILE; b++) begin
        read_valid_q[b] <= cmd_valid && !cmd_sweep && cmd_bank == 2'(b);
        clear_valid_q[b] <= read_valid_q[b] || (cmd_valid && cmd_sweep);
      end
      clear_read_q <= |read_valid_q;
      data_valid_q <= clear_read_q;
    end

    read_addr_q <= cmd_addr;
    clear_addr_q <= (cmd_valid && cmd_sweep) ? cmd_addr : read_addr_q;
    data_q <= selected;
  end

  // WORD SELECT
  // The clear flags name the bank read in the previous cycle.
  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS_PER_TILE; b++) begin
      if (clear_valid_q[b])
        selected = selected | bank_rdata[b*WORD_W +: WORD_W];
    end
  end

  // ASSERTIONS
  // After a cycle without reset, command, read or word the node has no work.
  node_gate_closed : assert property (@(posedge clk) disable iff (scan_en)
    rst_n && !incoming && !cmd_valid && read_valid_q == '0 && !clear_read_q |=> !enable_q);

  assign read_valid = read_valid_q;
  assign read_addr = read_addr_q;
  assign clear_valid = clear_valid_q;
  assign clear_addr = clear_addr_q;
  assign clear_read = clear_read_q;
  assign data_valid = data_valid_q;
  assign data = data_q;

endmodule
