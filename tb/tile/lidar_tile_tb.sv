// Directed testbench of lidar_tile at its own ports, against a model of the interface specification.
module lidar_tile_tb;

  import lidar_pkg::*;
  import lidar_model_pkg::*;

  localparam int LANE_COLS = C / 2;
  localparam int LANE_DEPTH = 16;

  // Cycle in which each counter counts an event of a strobe taken in cycle 0
  localparam int COUNT_DELAY[NUM_COUNTERS] = '{2, 3, 3, 2, 12, 13, 13};
  localparam int WRITE_DELAY = 12;                // written into the lane FIFO at the end of it
  localparam int DECIDE_DELAY = 10;               // last slot cycle

  // CLOCK
  real period_ns = 0.714;
  logic clk = 1'b0;
  logic sample = 1'b0;
  longint cycle = -1;

  initial begin
    int period_ps;
    int high_ps;
    int quarter_ps;
    int eighth_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    quarter_ps = period_ps / 4;
    eighth_ps = period_ps / 8;
    forever begin
      cycle++;
      now_cycle = cycle;
      clk = 1'b1;
      #(high_ps * 0.001);
      clk = 1'b0;
      #(quarter_ps * 0.001);
      sample = 1'b1;
      #(eighth_ps * 0.001);
      sample = 1'b0;
      #((period_ps - high_ps - quarter_ps - eighth_ps) * 0.001);
    end
  end

  // DUT
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic [C-1:0] col_strobe = '0;
  logic [C*COARSE_W-1:0] col_coarse = '0;
  logic [C*FINE_W-1:0] col_fine = '0;
  logic [C*ROW_W-1:0] col_row = '0;
  logic [C-1:0] col_grant;
  logic nbw_strobe = 1'b0;
  logic [COARSE_W-1:0] nbw_coarse = '0;
  logic [FINE_W-1:0] nbw_fine = '0;
  logic nbe_strobe = 1'b0;
  logic [COARSE_W-1:0] nbe_coarse = '0;
  logic [FINE_W-1:0] nbe_fine = '0;
  logic acq = 1'b0;
  logic busy;
  logic ev0_valid;
  logic [EVENT_W-1:0] ev0_data;
  logic ev0_ready = 1'b0;
  logic ev1_valid;
  logic [EVENT_W-1:0] ev1_data;
  logic ev1_ready = 1'b0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [CFG_ADDR_W-1:0] cfg_addr = '0;
  logic [CFG_DATA_W-1:0] cfg_wdata = '0;
  logic cfg_rvalid;
  logic [CFG_DATA_W-1:0] cfg_rdata;

  lidar_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .col_strobe (col_strobe),
    .col_coarse (col_coarse),
    .col_fine   (col_fine),
    .col_row    (col_row),
    .col_grant  (col_grant),
    .nbw_strobe (nbw_strobe),
    .nbw_coarse (nbw_coarse),
    .nbw_fine   (nbw_fine),
    .nbe_strobe (nbe_strobe),
    .nbe_coarse (nbe_coarse),
    .nbe_fine   (nbe_fine),
    .acq        (acq),
    .busy       (busy),
    .ev0_valid  (ev0_valid),
    .ev0_data   (ev0_data),
    .ev0_ready  (ev0_ready),
    .ev1_valid  (ev1_valid),
    .ev1_data   (ev1_data),
    .ev1_ready  (ev1_ready),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

  // STIMULUS SCHEDULE
  typedef struct {
    int col;
    int t;
    logic [ROW_W-1:0] row;
  } pulse_t;

  typedef struct {
    bit write;
    logic [CFG_ADDR_W-1:0] addr;
    logic [CFG_DATA_W-1:0] data;
  } request_t;

  pulse_t pulses[longint][$];
  request_t requests[longint];
  bit reset_low[longint];
  bit acq_change[longint];
  bit ready_change[2][longint];
  bit acq_level = 1'b0;
  bit ready_level[2] = '{1'b0, 1'b0};
  int ready_percent[2] = '{0, 0};
  logic [ROW_W-1:0] row_codes[84];

  string test_name = "overflow";
  int seed = 1;

  // DRIVE
  always @(negedge clk) begin
    logic [C-1:0] strobe;
    strobe = '0;

    // data of idle columns is free
    for (int c = 0; c < C; c++) begin
      col_coarse[COARSE_W*c +: COARSE_W] = COARSE_W'($urandom);
      col_fine[FINE_W*c +: FINE_W] = FINE_W'($urandom);
      col_row[ROW_W*c +: ROW_W] = ROW_W'($urandom);
    end
    if (pulses.exists(cycle)) begin
      pulse_t due[$];
      due = pulses[cycle];
      foreach (due[i]) begin
        pulse_t pulse;
        pulse = due[i];
        strobe[pulse.col] = 1'b1;
        col_coarse[COARSE_W*pulse.col +: COARSE_W] = COARSE_W'(pulse.t / 16);
        col_fine[FINE_W*pulse.col +: FINE_W] = fine_code(pulse.t % 16);
        col_row[ROW_W*pulse.col +: ROW_W] = pulse.row;
      end
      pulses.delete(cycle);
    end
    col_strobe = strobe;

    rst_n = !reset_low.exists(cycle);
    reset_low.delete(cycle);

    if (acq_change.exists(cycle)) begin
      acq_level = acq_change[cycle];
      acq_change.delete(cycle);
    end
    acq = acq_level;

    for (int lane = 0; lane < 2; lane++) begin
      if (ready_change[lane].exists(cycle)) begin
        ready_level[lane] = ready_change[lane][cycle];
        ready_change[lane].delete(cycle);
      end
    end
    ev0_ready = ready_percent[0] != 0 ? ($urandom_range(99) < ready_percent[0]) : ready_level[0];
    ev1_ready = ready_percent[1] != 0 ? ($urandom_range(99) < ready_percent[1]) : ready_level[1];

    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = CFG_ADDR_W'($urandom);
    cfg_wdata = CFG_DATA_W'($urandom);
    if (requests.exists(cycle)) begin
      cfg_valid = 1'b1;
      cfg_write = requests[cycle].write;
      cfg_addr = requests[cycle].addr;
      cfg_wdata = requests[cycle].data;
      requests.delete(cycle);
    end
  end

  // Thermometer code of the given weight, with its ones in random places
  function automatic logic [FINE_W-1:0] fine_code(int weight);
    logic [FINE_W-1:0] code;
    code = FINE_W'((1 << weight) - 1);
    for (int i = FINE_W - 1; i > 0; i--) begin
      int j;
      logic bit_i;
      j = $urandom_range(i);
      bit_i = code[i];
      code[i] = code[j];
      code[j] = bit_i;
    end
    return code;
  endfunction

  // MODEL STATE
  typedef struct {
    longint cycle;
    int col;
    int t;
    logic [ROW_W-1:0] row;
  } taken_t;

  typedef struct {
    int col;
    logic [EVENT_W-1:0] data;
  } arrival_t;

  // configuration
  bit coinc_enable = 0;
  int coinc_window = 0;
  int bin_shift = 0;
  int offset[C];
  logic [15:0] holding = '0;

  // events
  longint last_taken[C];
  taken_t deciding[$];
  taken_t fired[$];
  arrival_t arrivals[longint][$];
  logic [EVENT_W-1:0] lane_queue[2][$];
  longint taken_cycles[$];

  // counters: increments by cycle, and the last cycle that cleared them
  int increments[NUM_COUNTERS][longint];
  longint clear_cycle = 0;

  // register port
  logic [CFG_DATA_W-1:0] responses[longint];
  logic [CFG_DATA_W-1:0] read_back[longint];

  // history of the ports
  logic [C-1:0] strobe_d1 = '0;
  logic [C-1:0] strobe_d2 = '0;
  logic [C-1:0] strobe_d3 = '0;
  logic rst_n_d1 = 1'b0;
  logic request_d1 = 1'b0;
  request_t request_last;
  int level_d1[2] = '{0, 0};
  longint reset_start = 0;
  longint quiet_until = 11;

  // bench totals
  longint delivered = 0;
  longint grant_checks = 0;
  longint event_checks = 0;

  function automatic void clear_model_counters(longint at);
    clear_cycle = at;
    delivered = 0;
  endfunction

  function automatic void add_increment(int counter, longint at);
    if (increments[counter].exists(at))
      increments[counter][at]++;
    else
      increments[counter][at] = 1;
  endfunction

  // Counter value that a read performed in cycle at returns
  function automatic longint counter_value(int counter, longint at);
    longint value;
    int counted[longint];
    value = 0;
    counted = increments[counter];
    foreach (counted[c])
      if (c > clear_cycle && c < at)
        value += counted[c];
    return value;
  endfunction

  function automatic logic [CFG_DATA_W-1:0] register_value(logic [CFG_ADDR_W-1:0] addr, longint at);
    if (addr == TR_CONTROL)
      return CFG_DATA_W'(coinc_enable);
    if (addr == TR_WINDOW)
      return CFG_DATA_W'(coinc_window);
    if (addr == TR_SHIFT)
      return CFG_DATA_W'(bin_shift);
    if (addr >= TR_OFFSET && addr < TR_OFFSET + C)
      return CFG_DATA_W'(offset[addr - TR_OFFSET]);
    if (addr >= TR_COUNTER && addr < TR_COUNTER + 2 * NUM_COUNTERS) begin
      longint value;
      value = counter_value((addr - TR_COUNTER) / 2, at);
      if (addr[0] == 1'b0) begin
        holding = 16'(value >> 16);
        return 16'(value);
      end
      return holding;
    end
    return '0;
  endfunction

  function automatic void write_register(logic [CFG_ADDR_W-1:0] addr, logic [CFG_DATA_W-1:0] data, longint at);
    if (addr == TR_CONTROL) begin
      coinc_enable = data[0];
      if (data[1])
        clear_model_counters(at);
    end
    else if (addr == TR_WINDOW)
      coinc_window = int'(data[7:0]);
    else if (addr == TR_SHIFT)
      bin_shift = int'(data[3:0]);
    else if (addr >= TR_OFFSET && addr < TR_OFFSET + C)
      offset[addr - TR_OFFSET] = int'(data[13:0]);
  endfunction

  function automatic bit neighbor_fired(int col, longint at, int t);
    if (col < 0 || col >= C)
      return 0;
    foreach (fired[i]) begin
      if (fired[i].col == col && fired[i].cycle >= at - 7 && fired[i].cycle <= at + 7) begin
        int difference;
        difference = fired[i].t - t;
        if (difference < 0)
          difference = -difference;
        if (difference <= coinc_window)
          return 1;
      end
    end
    return 0;
  endfunction

  // Fate of a taken strobe that is not an overrun, once its neighbors are known
  function automatic void decide(taken_t record);
    int row;
    row_class_t kind;
    int d;
    arrival_t arrival;
    kind = row_class(record.row, row);
    if (kind == ROW_COLLISION) begin
      add_increment(CNT_COLLISIONS, record.cycle + COUNT_DELAY[CNT_COLLISIONS]);
      return;
    end
    if (kind == ROW_CODE_ERROR) begin
      add_increment(CNT_CODE_ERRORS, record.cycle + COUNT_DELAY[CNT_CODE_ERRORS]);
      return;
    end
    if (coinc_enable && !neighbor_fired(record.col - 1, record.cycle, record.t) &&
        !neighbor_fired(record.col + 1, record.cycle, record.t)) begin
      add_increment(CNT_FILTERED, record.cycle + COUNT_DELAY[CNT_FILTERED]);
      return;
    end
    d = record.t - offset[record.col];
    if (d < 0 || d >= (32 << bin_shift)) begin
      add_increment(CNT_RANGE, record.cycle + COUNT_DELAY[CNT_RANGE]);
      return;
    end
    arrival.col = record.col;
    arrival.data = {COL_IDX_W'(record.col), ROW_IDX_W'(row), BIN_W'(d >> bin_shift)};
    arrivals[record.cycle + WRITE_DELAY].push_back(arrival);
  endfunction

  // The tile's registers clear at the end of every cycle after one with rst_n low
  function automatic void reset_model(longint at);
    coinc_enable = 0;
    coinc_window = 0;
    bin_shift = 0;
    holding = '0;
    for (int c = 0; c < C; c++) begin
      offset[c] = 0;
      last_taken[c] = NEVER;
    end
    deciding.delete();
    fired.delete();
    arrivals.delete();
    taken_cycles.delete();
    for (int lane = 0; lane < 2; lane++)
      lane_queue[lane].delete();
    clear_model_counters(at);
  endfunction

  // SCOREBOARD
  always @(posedge sample) begin
    logic [C-1:0] taken;
    bit reset_acting;
    bit perform_write;
    request_t performed;
    int level[2];
    now_cycle = cycle;
    reset_acting = (rst_n_d1 == 1'b0);

    // grants, three cycles after every strobe
    if (cycle >= 3) begin
      if (col_grant !== strobe_d3)
        fail($sformatf("col_grant %h, expected %h", col_grant, strobe_d3));
      grant_checks++;
    end
    strobe_d3 = strobe_d2;
    strobe_d2 = strobe_d1;
    strobe_d1 = col_strobe;

    if (rst_n == 1'b0 && rst_n_d1 == 1'b1)
      reset_start = cycle;

    // register request of the last cycle, performed in this one; a write acts at its end
    perform_write = request_d1 && !reset_acting && request_last.write;
    performed = request_last;
    if (request_d1 && !reset_acting && !request_last.write)
      responses[cycle + 1] = register_value(request_last.addr, cycle);
    request_d1 = cfg_valid;
    request_last.write = cfg_write;
    request_last.addr = cfg_addr;
    request_last.data = cfg_wdata;

    // read data, exactly two cycles after each request taken
    if (cycle >= 2) begin
      if (responses.exists(cycle)) begin
        if (cfg_rvalid !== 1'b1 || cfg_rdata !== responses[cycle])
          fail($sformatf("cfg_rvalid %b cfg_rdata %h, expected 1 %h", cfg_rvalid, cfg_rdata, responses[cycle]));
        read_back[cycle] = cfg_rdata;
        responses.delete(cycle);
      end
      else if (cfg_rvalid !== 1'b0)
        fail($sformatf("cfg_rvalid %b with no read two cycles earlier", cfg_rvalid));
    end

    // lanes: the head is offered while the FIFO holds an entry
    for (int lane = 0; lane < 2; lane++) begin
      logic valid;
      logic [EVENT_W-1:0] data;
      logic ready;
      valid = lane == 0 ? ev0_valid : ev1_valid;
      data = lane == 0 ? ev0_data : ev1_data;
      ready = lane == 0 ? ev0_ready : ev1_ready;
      level[lane] = lane_queue[lane].size();
      if (cycle >= 2) begin
        if (valid !== (level[lane] != 0))
          fail($sformatf("ev%0d_valid %b with %0d events in the lane", lane, valid, level[lane]));
        else if (valid && data !== lane_queue[lane][0])
          fail($sformatf("ev%0d_data %h, expected %h", lane, data, lane_queue[lane][0]));
        if (valid === 1'b1 && ready && level[lane] != 0) begin
          void'(lane_queue[lane].pop_front());
          delivered++;
          event_checks++;
        end
      end
    end

    // lane writes at the end of this cycle: room as at its start, lowest columns first
    if (arrivals.exists(cycle) && !reset_acting) begin
      int room[2];
      arrival_t due[$];
      for (int lane = 0; lane < 2; lane++)
        room[lane] = LANE_DEPTH - level[lane];
      due = arrivals[cycle];
      foreach (due[i]) begin
        int lane;
        lane = due[i].col / LANE_COLS;
        if (room[lane] > 0) begin
          lane_queue[lane].push_back(due[i].data);
          room[lane]--;
        end
        else
          add_increment(CNT_OVERFLOWS, cycle + 1);
      end
      arrivals.delete(cycle);
    end

    // busy: one cycle after an event in a stage, low from the second cycle of a reset
    if (cycle >= 2) begin
      bit expect_high;
      bit expect_low;
      bit recent;
      recent = 0;
      foreach (taken_cycles[i])
        if (taken_cycles[i] >= cycle - 13 && taken_cycles[i] <= cycle - 2)
          recent = 1;
      expect_high = (level_d1[0] != 0 || level_d1[1] != 0) ||
                    (taken_cycles.size() > 0 && taken_cycles[taken_cycles.size() - 1] == cycle - 2);
      expect_low = !recent && level_d1[0] == 0 && level_d1[1] == 0;
      if (cycle >= reset_start + 2 && cycle <= quiet_until) begin
        expect_high = 0;
        expect_low = 1;
      end
      if (expect_high && busy !== 1'b1)
        fail("busy low with a taken event in a stage in the cycle before");
      if (expect_low && busy !== 1'b0)
        fail("busy high with no taken event in any stage in the cycle before");
    end

    // fates in the last slot cycle, in strobe cycle and column order, with the settings before this cycle's write
    while (!reset_acting && deciding.size() > 0 && deciding[0].cycle <= cycle - DECIDE_DELAY)
      decide(deciding.pop_front());

    // end of the cycle: writes, then the reset registers, which act one cycle after rst_n
    if (perform_write)
      write_register(performed.addr, performed.data, cycle);
    if (reset_acting) begin
      reset_model(cycle);
      quiet_until = cycle + 1;
    end
    level_d1 = level;
    rst_n_d1 = rst_n;

    // strobes taken in this cycle, which the reset registers of this cycle do not clear
    taken = col_strobe & {C{acq & rst_n}};
    for (int c = 0; c < C; c++) begin
      if (taken[c]) begin
        taken_t record;
        longint spacing;
        record.cycle = cycle;
        record.col = c;
        record.t = 16 * int'(col_coarse[COARSE_W*c +: COARSE_W]) + $countones(col_fine[FINE_W*c +: FINE_W]);
        record.row = col_row[ROW_W*c +: ROW_W];
        spacing = cycle - last_taken[c];
        last_taken[c] = cycle;
        taken_cycles.push_back(cycle);
        add_increment(CNT_STROBES, cycle + COUNT_DELAY[CNT_STROBES]);
        if (spacing >= 1 && spacing <= 7)
          add_increment(CNT_OVERRUNS, cycle + COUNT_DELAY[CNT_OVERRUNS]);
        else begin
          deciding.push_back(record);
          fired.push_back(record);
        end
      end
    end

    // history
    while (fired.size() > 0 && fired[0].cycle < cycle - 20)
      void'(fired.pop_front());
    while (taken_cycles.size() > 0 && taken_cycles[0] < cycle - 16)
      void'(taken_cycles.pop_front());

    if ($isunknown({busy, ev0_valid, ev1_valid, cfg_rvalid, col_grant}) && cycle >= 3)
      fail("unknown output");
  end

  // SCHEDULING
  function automatic void check_ahead(longint at);
    if (at <= cycle)
      fail($sformatf("bench: stimulus for cycle %0d scheduled in cycle %0d", at, cycle));
  endfunction

  function automatic void strobe(longint at, int col, int t, logic [ROW_W-1:0] row);
    pulse_t pulse;
    check_ahead(at);
    pulse.col = col;
    pulse.t = t;
    pulse.row = row;
    pulses[at].push_back(pulse);
  endfunction

  function automatic void event_at(longint at, int col, int t);
    strobe(at, col, t, row_codes[$urandom_range(ROWS - 1)]);
  endfunction

  function automatic void request(longint at, bit write, int addr, int data = 0);
    request_t item;
    check_ahead(at);
    if (requests.exists(at))
      fail($sformatf("bench: two requests in cycle %0d", at));
    item.write = write;
    item.addr = CFG_ADDR_W'(addr);
    item.data = CFG_DATA_W'(data);
    requests[at] = item;
  endfunction

  function automatic void reset_pulse(longint at, int length);
    check_ahead(at);
    for (int i = 0; i < length; i++)
      reset_low[at + i] = 1;
  endfunction

  function automatic void set_ready(int lane, longint at, bit level);
    check_ahead(at);
    ready_change[lane][at] = level;
  endfunction

  function automatic void set_acq(longint at, bit level);
    check_ahead(at);
    acq_change[at] = level;
  endfunction

  task automatic wait_until(longint at);
    while (cycle < at)
      @(posedge sample);
  endtask

  // Read every counter, low half then high half, and check the sum of outcomes
  task automatic read_counters(output longint value[NUM_COUNTERS], input bit balance = 1);
    longint at;
    at = cycle + 2;
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      request(at + 2 * n, 0, TR_COUNTER + 2 * n);
      request(at + 2 * n + 1, 0, TR_COUNTER + 2 * n + 1);
    end
    wait_until(at + 2 * NUM_COUNTERS + 2);
    for (int n = 0; n < NUM_COUNTERS; n++) begin
      if (!read_back.exists(at + 2 * n + 2) || !read_back.exists(at + 2 * n + 3))
        value[n] = -1;
      else
        value[n] = {read_back[at + 2 * n + 3], read_back[at + 2 * n + 2]};
    end
    if (balance) begin
      longint sum;
      sum = delivered;
      for (int n = 1; n < NUM_COUNTERS; n++)
        sum += value[n];
      if (sum != value[CNT_STROBES])
        fail($sformatf("%0d strobes counted but %0d accounted for", value[CNT_STROBES], sum));
    end
  endtask

  // Let every event leave, with both lanes ready
  task automatic drain();
    set_ready(0, cycle + 1, 1);
    set_ready(1, cycle + 1, 1);
    wait_until(cycle + 40);
    if (lane_queue[0].size() != 0 || lane_queue[1].size() != 0 || deciding.size() != 0)
      fail("bench: events left after draining");
  endtask

  `include "lidar_tile_tests.svh"

  // MAIN
  initial begin
    row_code_table(row_codes);
    for (int c = 0; c < C; c++) begin
      offset[c] = 0;
      last_taken[c] = NEVER;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    for (int i = 0; i < 10; i++)
      reset_low[i] = 1;
    wait_until(12);
    set_acq(cycle + 1, 1);
    wait_until(cycle + 2);
    case (test_name)
      "overflow": test_overflow();
      "clear": test_clear();
      "reset_edge": test_reset_edge();
      default: fail($sformatf("bench: no test %s", test_name));
    endcase
    wait_until(cycle + 20);
    if (lane_queue[0].size() != 0 || lane_queue[1].size() != 0)
      fail("events still expected at the end");
    $display("%0d cycles, grant checks %0d, events checked %0d, errors %0d", cycle, grant_checks, event_checks, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    longint limit;
    limit = 20000;
    void'($value$plusargs("limit=%d", limit));
    wait (cycle >= limit);
    $display("ERROR watchdog: %0d cycles", limit);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
