// Readout sequencer, clear sweep, output FIFO and stream port registers.
module readout_control
  import lidar_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // FRAME CONTROLLER
  input  logic                     start,
  output logic                     sweep_done,
  output logic                     done,

  // COMMAND TO THE HALF NODES
  output logic [1:0]               cmd_half,
  output logic [NUM_TILES-1:0]     cmd_tiles,
  output logic                     cmd_sweep,
  output logic [1:0]               cmd_bank,
  output logic [WORD_ADDR_W-1:0]   cmd_addr,

  // WORDS FROM THE HALF NODES
  input  logic [1:0]               half_data_valid,
  input  logic [2*WORD_W-1:0]      half_data,

  // STREAM PORT
  output logic                     ro_valid,
  output logic [WORD_W-1:0]        ro_data,
  output logic                     ro_last,
  input  logic                     ro_ready
);

  localparam int TILE_W = $clog2(NUM_TILES);
  localparam int HALF_TILES = NUM_TILES / 2;
  localparam int FRAME_INDEX_W = $clog2(FRAME_WORDS);

  // Sixteen entries cover the credit loop of about ten cycles from issue to a word
  // leaving the FIFO, so the stream runs at one word a cycle.
  localparam int DEPTH = 16;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam logic [POINTER_W:0] FULL_CREDITS = (POINTER_W + 1)'(DEPTH);

  logic                     enable_q;
  logic                     gated_clk;

  // SEQUENCER
  logic                     sweeping_q;
  logic                     reading_q;
  logic [WORD_ADDR_W-1:0]   addr_q;
  logic [1:0]               bank_q;
  logic [TILE_W-1:0]        tile_q;
  logic [2:0]               sweep_last_q;
  logic [3:0]               read_last_q;
  logic                     sweep_done_q;
  logic                     done_q;
  logic [POINTER_W:0]       credits_q;
  logic                     issue_sweep;
  logic                     issue_read;
  logic                     issue;
  logic                     last_addr;
  logic                     last_bank;
  logic                     last_tile;

  // COMMAND REGISTERS
  logic [1:0]               cmd_half_q;
  logic [NUM_TILES-1:0]     cmd_tiles_q;
  logic                     cmd_sweep_q;
  logic [1:0]               cmd_bank_q;
  logic [WORD_ADDR_W-1:0]   cmd_addr_q;

  // FIFO
  logic                     center_valid_q;
  logic [WORD_W-1:0]        center_data_q;
  logic [FRAME_INDEX_W-1:0] push_count_q;
  logic [DEPTH-1:0]         entry_write_q;
  logic [DEPTH-1:0]         entry_clk;
  logic [WORD_W:0]          entry_word [DEPTH];   // {last, data}
  logic [POINTER_W-1:0]     write_pointer_q;
  logic [POINTER_W-1:0]     write_pointer_next;
  logic [POINTER_W-1:0]     read_pointer_q;
  logic [POINTER_W:0]       count_q;
  logic                     pop;

  // OUTPUT REGISTERS
  logic                     ro_valid_q;
  logic [WORD_W-1:0]        ro_data_q;
  logic                     ro_last_q;

  // ISSUE
  assign issue_sweep = sweeping_q;
  assign issue_read = reading_q && credits_q != '0;
  assign issue = issue_sweep || issue_read;
  assign last_addr = addr_q == WORD_ADDR_W'(WORDS - 1);
  assign last_bank = bank_q == 2'(BANKS_PER_TILE - 1);
  assign last_tile = tile_q == TILE_W'(NUM_TILES - 1);
  assign pop = count_q != '0 && (!ro_valid_q || ro_ready);

  // CLOCK GATE
  always_ff @(posedge clk) begin
    enable_q <= !rst_n || sweeping_q || reading_q || credits_q != FULL_CREDITS || ro_valid_q
             || (|sweep_last_q) || (|read_last_q) || done_q;
  end

  clock_gate u_readout_clock_gate (
    .clk         (clk),
    .enable      (enable_q | start),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEQUENCER
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sweeping_q <= 1'b1;
      reading_q <= 1'b0;
      addr_q <= '0;
      bank_q <= '0;
      tile_q <= '0;
      sweep_last_q <= '0;
      read_last_q <= '0;
      sweep_done_q <= 1'b0;
      done_q <= 1'b0;
      credits_q <= FULL_CREDITS;
    end else begin
      sweep_last_q <= {sweep_last_q[1:0], issue_sweep && last_addr};
      read_last_q <= {read_last_q[2:0], issue_read && last_addr && last_bank && last_tile};
      done_q <= read_last_q[3];
      credits_q <= credits_q - (POINTER_W + 1)'(issue_read) + (POINTER_W + 1)'(pop);

      if (sweep_last_q[2])
        sweep_done_q <= 1'b1;

      if (issue_sweep && last_addr)
        sweeping_q <= 1'b0;

      if (start) begin
        reading_q <= 1'b1;
        addr_q <= '0;
        bank_q <= '0;
        tile_q <= '0;
      end else if (issue) begin
        addr_q <= addr_q + 1'b1;
        if (issue_read && last_addr) begin
          bank_q <= last_bank ? '0 : bank_q + 1'b1;
          if (last_bank)
            tile_q <= tile_q + 1'b1;
          if (last_bank && last_tile)
            reading_q <= 1'b0;
        end
      end
    end
  end

  // COMMAND
  // A sweep command clears one word address in every bank at once.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cmd_half_q <= '0;
      cmd_tiles_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++)
        cmd_half_q[h] <= issue && (issue_sweep || int'(tile_q) / HALF_TILES == h);
      for (int k = 0; k < NUM_TILES; k++)
        cmd_tiles_q[k] <= issue && (issue_sweep || tile_q == TILE_W'(k));
    end

    cmd_sweep_q <= issue_sweep;
    cmd_bank_q <= bank_q;
    cmd_addr_q <= addr_q;
  end

  // FIFO INPUT
  assign write_pointer_next = write_pointer_q + POINTER_W'(center_valid_q);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      center_valid_q <= 1'b0;
      push_count_q <= '0;
      entry_write_q <= '1;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      ro_valid_q <= 1'b0;
      ro_last_q <= 1'b0;
    end else begin
      center_valid_q <= |half_data_valid;

      // Each entry's gate opens in the cycle its word arrives from the center register.
      for (int i = 0; i < DEPTH; i++)
        entry_write_q[i] <= (|half_data_valid) && write_pointer_next == POINTER_W'(i);

      if (center_valid_q) begin
        push_count_q <= (push_count_q == FRAME_INDEX_W'(FRAME_WORDS - 1)) ? '0 : push_count_q + 1'b1;
      end

      write_pointer_q <= write_pointer_next;
      count_q <= count_q + (POINTER_W + 1)'(center_valid_q) - (POINTER_W + 1)'(pop);

      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
        ro_valid_q <= 1'b1;
        ro_last_q <= entry_word[read_pointer_q][WORD_W];
      end else if (ro_ready) begin
        ro_valid_q <= 1'b0;
      end
    end

    center_data_q <= (half_data_valid[0] ? half_data[0 +: WORD_W] : '0)
                   | (half_data_valid[1] ? half_data[WORD_W +: WORD_W] : '0);

    if (pop) begin
      ro_data_q <= entry_word[read_pointer_q][WORD_W-1:0];
    end
  end

  // FIFO ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (entry_write_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WORD_W:0] word_q;

    always_ff @(posedge entry_clk[i]) begin
      word_q <= {push_count_q == FRAME_INDEX_W'(FRAME_WORDS - 1), center_data_q};
    end

    assign entry_word[i] = word_q;
  end

  // OUTPUTS
  assign sweep_done = sweep_done_q;
  assign done = done_q;
  assign cmd_half = cmd_half_q;
  assign cmd_tiles = cmd_tiles_q;
  assign cmd_sweep = cmd_sweep_q;
  assign cmd_bank = cmd_bank_q;
  assign cmd_addr = cmd_addr_q;
  assign ro_valid = ro_valid_q;
  assign ro_data = ro_data_q;
  assign ro_last = ro_last_q;

endmodule
