// Readout stream sink: drives ro_ready, checks the hold rule and collects the words taken.
module stream_sink
  import lidar_pkg::*;
  import lidar_model_pkg::*;
(
  input  logic        clk,
  input  logic        sample,
  input  longint      cycle,
  input  logic        rst_core_n,
  input  logic        ro_valid,
  input  logic [63:0] ro_data,
  input  logic        ro_last,
  output logic        ro_ready
);

  // READY PATTERNS
  ready_mode_t mode = READY_STEADY;
  int unsigned ready_percent = 50;
  int burst_left = 0;
  bit burst_state = 1;

  readout_word_t words[$];
  longint taken_count = 0;
  longint stall_count = 0;

  // previous cycle, for the hold rule
  bit was_stalled = 0;
  logic [63:0] held_data;
  logic held_last;
  bit hold_exempt = 0;

  initial ro_ready = 1'b1;

  always @(negedge clk) begin
    case (mode)
      READY_STEADY:
        ro_ready = 1'b1;
      READY_RANDOM:
        ro_ready = ($urandom_range(99) < ready_percent);
      READY_LATE:
        // the last words of a frame wait, after steady ready before them
        ro_ready = (taken_count % FRAME_WORDS < FRAME_WORDS - 12) || ($urandom_range(99) < 2);
      default: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left = burst_state ? $urandom_range(40, 1) : $urandom_range(60, 1);
        end
        burst_left--;
        ro_ready = burst_state;
      end
    endcase
  end

  // A core reset withdraws an offered word, so the hold rule pauses around it
  always @(posedge sample) begin
    if (!rst_core_n)
      hold_exempt = 1;
    if (was_stalled && !hold_exempt) begin
      if (!ro_valid)
        fail("ro_valid dropped while ro_ready was low");
      else if (ro_data != held_data || ro_last != held_last)
        fail($sformatf("ro_data or ro_last changed while stalled: %016h -> %016h", held_data, ro_data));
    end
    if (rst_core_n)
      hold_exempt = 0;
    was_stalled = ro_valid && !ro_ready;
    held_data = ro_data;
    held_last = ro_last;
    if (ro_valid && ro_ready) begin
      readout_word_t word;
      word.data = ro_data;
      word.last = ro_last;
      word.cycle = cycle;
      words.push_back(word);
      taken_count++;
    end
    if (ro_valid && !ro_ready)
      stall_count++;
  end

endmodule
