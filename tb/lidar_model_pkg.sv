// Reference model of the column tiles and the histogram, written from the interface specification.
package lidar_model_pkg;

  import lidar_pkg::*;

  // SIZES
  localparam int C = COLS_PER_TILE;
  localparam int NT = NUM_TILES;
  localparam int NC = NUM_COLS;
  localparam int MP_COLS = NUM_COLS / 4;
  localparam int MP_ROWS = ROWS / 4;
  localparam int BINS = 32;
  localparam int HIST_SIZE = MP_COLS * MP_ROWS * BINS;
  localparam int NUM_COUNTERS = 7;
  localparam longint COUNTER_MAX = 64'hFFFF_FFFF;
  localparam longint NEVER = -1000;

  // COUNTER NUMBERS
  localparam int CNT_STROBES = 0;
  localparam int CNT_COLLISIONS = 1;
  localparam int CNT_CODE_ERRORS = 2;
  localparam int CNT_OVERRUNS = 3;
  localparam int CNT_FILTERED = 4;
  localparam int CNT_RANGE = 5;
  localparam int CNT_OVERFLOWS = 6;

  // ADDRESSES
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_ACQ_CYCLES = 16'h0100;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0104;
  localparam logic [15:0] ADDR_MISSED = 16'h0108;
  localparam logic [31:0] ID_VALUE = 32'h4C44_1008;
  localparam int ACQ_CYCLES_RESET = 1024;

  // TILE REGISTERS
  localparam int TR_CONTROL = 8'h00;
  localparam int TR_WINDOW = 8'h01;
  localparam int TR_SHIFT = 8'h02;
  localparam int TR_OFFSET = 8'h10;
  localparam int TR_COUNTER = 8'h20;

  // FRAME STATES
  localparam int ST_SWEEP = 0;
  localparam int ST_IDLE = 1;
  localparam int ST_ARM = 2;
  localparam int ST_ACQUIRE = 3;
  localparam int ST_DRAIN = 4;
  localparam int ST_READOUT = 5;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // REPORTING
  int error_count = 0;
  int error_limit = 20;
  longint now_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", now_cycle, message);
    if (error_count >= error_limit) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ROW CLASSES
  typedef enum int {ROW_VALID, ROW_COLLISION, ROW_CODE_ERROR} row_class_t;

  function automatic logic [15:0] tile_address(int tile, int reg_address);
    return 16'h1000 + 16'(tile << 10) + 16'(reg_address << 2);
  endfunction

  function automatic int fine_value(logic [FINE_W-1:0] fine);
    return $countones(fine);
  endfunction

  function automatic int timestamp(logic [COARSE_W-1:0] coarse, logic [FINE_W-1:0] fine);
    return 16 * int'(coarse) + fine_value(fine);
  endfunction

  function automatic int binomial(int n, int k);
    int result;
    if (k > n)
      return 0;
    result = 1;
    for (int i = 0; i < k; i++)
      result = result * (n - i) / (i + 1);
    return result;
  endfunction

  // Rank among the weight-3 codes from the combinatorial number system
  function automatic int row_rank(logic [ROW_W-1:0] code);
    int positions[3];
    int found;
    found = 0;
    for (int p = 0; p < ROW_W; p++) begin
      if (code[p] && found < 3) begin
        positions[found] = p;
        found++;
      end
    end
    return binomial(positions[0], 1) + binomial(positions[1], 2) + binomial(positions[2], 3);
  endfunction

  function automatic row_class_t row_class(logic [ROW_W-1:0] code, output int row);
    int weight;
    int rank;
    row = -1;
    weight = $countones(code);
    if (weight >= 4)
      return ROW_COLLISION;
    if (weight <= 2)
      return ROW_CODE_ERROR;
    rank = row_rank(code);
    if (rank >= ROWS)
      return ROW_CODE_ERROR;
    row = rank;
    return ROW_VALID;
  endfunction

  // Weight-3 codes in ascending binary order, so entry r is row r
  function automatic void row_code_table(ref logic [ROW_W-1:0] table_out[84]);
    int count;
    count = 0;
    for (int value = 0; value < (1 << ROW_W); value++) begin
      if ($countones(value) == 3) begin
        table_out[count] = ROW_W'(value);
        count++;
      end
    end
  endfunction

  function automatic int hist_index(int mp_col, int mp_row, int bin);
    return (mp_col * MP_ROWS + mp_row) * BINS + bin;
  endfunction

  // Frame word w to macropixel column, macropixel row and first bin
  function automatic void word_place(int w, output int mp_col, output int mp_row, output int first_bin);
    int tile;
    int bank;
    int address;
    tile = w / (WORDS * BANKS_PER_TILE);
    bank = (w / WORDS) % BANKS_PER_TILE;
    address = w % WORDS;
    mp_col = tile * BANKS_PER_TILE + bank;
    mp_row = address >> 3;
    first_bin = 4 * (address & 7);
  endfunction

  function automatic int word_of_bin(int mp_col, int mp_row, int bin);
    int tile;
    int bank;
    tile = mp_col / BANKS_PER_TILE;
    bank = mp_col % BANKS_PER_TILE;
    return (tile * BANKS_PER_TILE + bank) * WORDS + mp_row * 8 + bin / 4;
  endfunction

  typedef struct {
    longint cycle;
    int col;
    int t;
    logic [ROW_W-1:0] row_code;
    bit overrun;
  } strobe_record_t;

  typedef struct {
    longint cycle;
    int t;
  } neighbor_record_t;

  typedef enum int {READY_STEADY, READY_RANDOM, READY_BURSTS, READY_LATE} ready_mode_t;

  typedef struct {
    logic [63:0] data;
    logic last;
    longint cycle;
  } readout_word_t;

  // MODEL
  class lidar_model;

    // configuration
    bit coinc_enable[NT];
    int coinc_window[NT];
    int bin_shift[NT];
    int offset[NC];
    longint acq_cycles;

    // counters and status
    longint counters[NT][NUM_COUNTERS];
    longint holding[NT];
    longint delivered[NT];
    longint saturated[NT];
    longint frame_count;
    longint missed_starts;

    // histogram of the open frame
    int hist[HIST_SIZE];

    // taken strobes of the open frame
    strobe_record_t taken[$];
    neighbor_record_t fired[NC][$];
    longint last_taken[NC];

    // frame totals
    longint frame_events;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int k = 0; k < NT; k++) begin
        coinc_enable[k] = 0;
        coinc_window[k] = 0;
        bin_shift[k] = 0;
        holding[k] = 0;
        delivered[k] = 0;
        saturated[k] = 0;
        for (int n = 0; n < NUM_COUNTERS; n++)
          counters[k][n] = 0;
      end
      for (int c = 0; c < NC; c++) begin
        offset[c] = 0;
        last_taken[c] = NEVER;
        fired[c].delete();
      end
      acq_cycles = ACQ_CYCLES_RESET;
      frame_count = 0;
      missed_starts = 0;
      taken.delete();
      frame_events = 0;
      clear_histogram();
    endfunction

    function void clear_histogram();
      for (int i = 0; i < HIST_SIZE; i++)
        hist[i] = 0;
    endfunction

    function void count(int tile, int n);
      if (counters[tile][n] < COUNTER_MAX)
        counters[tile][n]++;
    endfunction

    function void clear_counters(int tile);
      for (int n = 0; n < NUM_COUNTERS; n++)
        counters[tile][n] = 0;
      delivered[tile] = 0;
      saturated[tile] = 0;
    endfunction

    // a taken strobe, in the cycle it was on the pins
    function void take_strobe(longint cycle, int col, logic [COARSE_W-1:0] coarse,
                              logic [FINE_W-1:0] fine, logic [ROW_W-1:0] row_code);
      strobe_record_t record;
      longint spacing;
      int tile;
      tile = col / C;
      spacing = cycle - last_taken[col];
      record.cycle = cycle;
      record.col = col;
      record.t = timestamp(coarse, fine);
      record.row_code = row_code;
      record.overrun = (spacing >= 1 && spacing <= 7);
      last_taken[col] = cycle;
      count(tile, CNT_STROBES);
      if (record.overrun)
        count(tile, CNT_OVERRUNS);
      else
        fired[col].push_back('{cycle, record.t});
      taken.push_back(record);
    endfunction

    function bit neighbor_match(int col, longint cycle, int t, int window);
      if (col < 0 || col >= NC)
        return 0;
      foreach (fired[col][i]) begin
        longint difference;
        difference = fired[col][i].cycle - cycle;
        if (difference >= -7 && difference <= 7) begin
          int t_difference;
          t_difference = fired[col][i].t - t;
          if (t_difference < 0)
            t_difference = -t_difference;
          if (t_difference <= window)
            return 1;
        end
      end
      return 0;
    endfunction

    // fate of every taken strobe, once the window has closed
    function void finish_frame();
      foreach (taken[i]) begin
        strobe_record_t record;
        int tile;
        int row;
        int local_col;
        int d;
        int bin;
        int index;
        row_class_t kind;
        record = taken[i];
        tile = record.col / C;
        local_col = record.col % C;
        if (record.overrun)
          continue;
        kind = row_class(record.row_code, row);
        if (kind == ROW_COLLISION) begin
          count(tile, CNT_COLLISIONS);
          continue;
        end
        if (kind == ROW_CODE_ERROR) begin
          count(tile, CNT_CODE_ERRORS);
          continue;
        end
        if (coinc_enable[tile]) begin
          if (!neighbor_match(record.col - 1, record.cycle, record.t, coinc_window[tile]) &&
              !neighbor_match(record.col + 1, record.cycle, record.t, coinc_window[tile])) begin
            count(tile, CNT_FILTERED);
            continue;
          end
        end
        d = record.t - offset[record.col];
        if (d < 0 || d >= (32 << bin_shift[tile])) begin
          count(tile, CNT_RANGE);
          continue;
        end
        bin = d >> bin_shift[tile];
        index = hist_index(record.col / 4, row / 4, bin);
        if (hist[index] < 65535)
          hist[index]++;
        else
          saturated[tile]++;
        delivered[tile]++;
        frame_events++;
      end
      taken.delete();
      for (int c = 0; c < NC; c++)
        fired[c].delete();
    endfunction

    function logic [WORD_W-1:0] word(int w);
      int mp_col;
      int mp_row;
      int first_bin;
      logic [WORD_W-1:0] value;
      word_place(w, mp_col, mp_row, first_bin);
      for (int i = 0; i < 4; i++)
        value[16*i +: 16] = 16'(hist[hist_index(mp_col, mp_row, first_bin + i)]);
      return value;
    endfunction

    function void clear_word(int w);
      int mp_col;
      int mp_row;
      int first_bin;
      word_place(w, mp_col, mp_row, first_bin);
      for (int i = 0; i < 4; i++)
        hist[hist_index(mp_col, mp_row, first_bin + i)] = 0;
    endfunction

    // register file of one tile as its reads return it
    function logic [15:0] tile_read(int tile, int a);
      if (a == TR_CONTROL)
        return {15'd0, coinc_enable[tile]};
      if (a == TR_WINDOW)
        return 16'(coinc_window[tile]);
      if (a == TR_SHIFT)
        return 16'(bin_shift[tile]);
      if (a >= TR_OFFSET && a < TR_OFFSET + C)
        return 16'(offset[tile * C + a - TR_OFFSET]);
      if (a >= TR_COUNTER && a < TR_COUNTER + 2 * NUM_COUNTERS) begin
        int n;
        n = (a - TR_COUNTER) / 2;
        if ((a - TR_COUNTER) % 2 == 0) begin
          holding[tile] = counters[tile][n] >> 16;
          return 16'(counters[tile][n]);
        end
        return 16'(holding[tile]);
      end
      return 16'd0;
    endfunction

    function void tile_write(int tile, int a, logic [31:0] data);
      if (a == TR_CONTROL) begin
        coinc_enable[tile] = data[0];
        if (data[1])
          clear_counters(tile);
      end
      else if (a == TR_WINDOW)
        coinc_window[tile] = int'(data[7:0]);
      else if (a == TR_SHIFT)
        bin_shift[tile] = int'(data[3:0]);
      else if (a >= TR_OFFSET && a < TR_OFFSET + C)
        offset[tile * C + a - TR_OFFSET] = int'(data[13:0]);
    endfunction

  endclass

endpackage
