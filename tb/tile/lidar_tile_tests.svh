// TESTS

// One strobe on each of count columns from first, all in one cycle
function automatic void round(longint at, int first, int count);
  for (int c = first; c < first + count; c++)
    event_at(at, c, $urandom_range(31));
endfunction

function automatic logic [ROW_W-1:0] collision_code();
  logic [ROW_W-1:0] code;
  do
    code = ROW_W'($urandom);
  while ($countones(code) < 4);
  return code;
endfunction

function automatic logic [ROW_W-1:0] error_code();
  if ($urandom_range(1) == 0)
    return row_codes[ROWS + $urandom_range(83 - ROWS)];
  return ROW_W'(3 << $urandom_range(ROW_W - 2));
endfunction

task automatic wait_lanes_empty(input longint limit = 2000);
  longint start;
  start = cycle;
  while (lane_queue[0].size() != 0 || lane_queue[1].size() != 0 || deciding.size() != 0 || arrivals.size() != 0) begin
    @(posedge sample);
    if (cycle - start > limit) begin
      fail("lanes not emptied");
      break;
    end
  end
endtask

// Random strobes on every column, mostly 8 or more cycles apart, with rows of all three classes
function automatic void random_traffic(longint from, longint to, int spread);
  for (int c = 0; c < C; c++) begin
    longint at;
    at = from + $urandom_range(7);
    while (at <= to) begin
      int kind;
      kind = $urandom_range(9);
      if (kind == 0)
        strobe(at, c, $urandom_range(40), collision_code());
      else if (kind == 1)
        strobe(at, c, $urandom_range(40), error_code());
      else
        event_at(at, c, $urandom_range(40));
      if ($urandom_range(9) == 0)
        at += $urandom_range(1, 7);
      else
        at += 8 + $urandom_range(spread);
    end
  end
endfunction

// LANE OVERFLOW
// Lane 0 stalls while lane 1 flows; then the room of a cycle against a read in it; then both
// lanes under random back-pressure, and a read of every register address.
task automatic test_overflow();
  longint start;
  longint overflows_before;
  longint value[NUM_COUNTERS];

  // stalled lane: lowest columns kept, the rest dropped
  start = cycle + 4;
  set_ready(1, start, 1);
  round(start, 0, 8);
  round(start + 8, 0, 5);
  round(start + 16, 0, 8);
  round(start + 24, 5, 2);
  for (int r = 0; r < 4; r++)
    round(start + 8 * r, LANE_COLS, LANE_COLS);
  wait_until(start + 24 + WRITE_DELAY + 4);
  if (lane_queue[0].size() != LANE_DEPTH || counter_value(CNT_OVERFLOWS, cycle) != 7)
    fail("bench: the stalled lane did not fill as planned");
  ready_percent[0] = 50;
  wait_lanes_empty();
  ready_percent[0] = 0;

  // a read in the cycle of a write frees no room for it; one a cycle earlier does
  overflows_before = counter_value(CNT_OVERFLOWS, cycle + 1000);
  start = cycle + 4;
  set_ready(0, start, 0);
  round(start, 0, 8);
  round(start + 8, 0, 8);
  round(start + 16, 0, 2);
  set_ready(0, start + 16 + WRITE_DELAY, 1);
  set_ready(0, start + 16 + WRITE_DELAY + 1, 0);
  event_at(start + 20, 2, 3);
  round(start + 24, 0, 2);
  set_ready(0, start + 24 + WRITE_DELAY - 1, 1);
  set_ready(0, start + 24 + WRITE_DELAY, 0);
  wait_until(start + 24 + WRITE_DELAY + 4);
  if (counter_value(CNT_OVERFLOWS, cycle) - overflows_before != 3 || lane_queue[0].size() != LANE_DEPTH)
    fail("bench: the room cases did not come out as planned");
  drain();

  // both lanes under random back-pressure, coincidence filter on
  request(cycle + 1, 1, TR_CONTROL, 1);
  request(cycle + 2, 1, TR_WINDOW, 24);
  start = cycle + 6;
  ready_percent[0] = 20;
  ready_percent[1] = 20;
  random_traffic(start, start + 400, 8);
  wait_until(start + 420);
  ready_percent[0] = 0;
  ready_percent[1] = 0;
  drain();
  wait_lanes_empty();
  read_counters(value);
  $display("overflow: %0d strobes, %0d overruns, %0d filtered, %0d lane overflows, %0d delivered",
           value[CNT_STROBES], value[CNT_OVERRUNS], value[CNT_FILTERED], value[CNT_OVERFLOWS], delivered);
  if (value[CNT_OVERFLOWS] < 20)
    fail("bench: too few lane overflows under random back-pressure");

  // every address, with the counters full: unmapped ones read zero
  start = cycle + 1;
  for (int addr = 0; addr < 256; addr++)
    request(start + addr, 0, addr);
  wait_until(start + 260);
endtask

// COUNTER CLEAR AGAINST AN INCREMENT
// For each counter, an event counted one cycle before the clear, in its cycle and one cycle
// after it. Only the last is left in the counter. The overrun trials also count their strobes
// in those cycles.
task automatic clear_trial(input int counter, input int shift);
  longint base;
  longint clear_at;
  longint target;
  longint preload;
  bit filter;
  longint value[NUM_COUNTERS];

  base = cycle + 4;
  filter = (counter == CNT_FILTERED);
  if (filter)
    request(base, 1, TR_CONTROL, 1);
  if (counter == CNT_OVERFLOWS) begin
    set_ready(1, base, 0);
    round(base + 1, LANE_COLS, LANE_COLS);
    round(base + 9, LANE_COLS, LANE_COLS);
  end
  clear_at = base + 60;
  preload = clear_at - 30;
  target = clear_at + 1 + shift - COUNT_DELAY[counter];

  case (counter)
    CNT_OVERRUNS: begin
      event_at(preload - 3, 2, 5);
      event_at(preload, 2, 6);
      event_at(target - 3, 2, 7);
      event_at(target, 2, 8);
    end
    CNT_COLLISIONS: begin
      strobe(preload, 3, 9, collision_code());
      strobe(target, 3, 10, collision_code());
    end
    CNT_CODE_ERRORS: begin
      strobe(preload, 4, 11, error_code());
      strobe(target, 4, 12, error_code());
    end
    CNT_FILTERED: begin
      event_at(preload, 5, 13);
      event_at(target, 5, 14);
    end
    CNT_RANGE: begin
      event_at(preload, 6, 40 + $urandom_range(200));
      event_at(target, 6, 40 + $urandom_range(200));
    end
    default: begin
      event_at(preload, LANE_COLS + 1, 15);
      event_at(target, LANE_COLS + 2, 16);
    end
  endcase
  request(clear_at, 1, TR_CONTROL, filter ? 3 : 2);

  wait_until(clear_at + 20);
  if (counter_value(counter, cycle) != (shift > 0))
    fail($sformatf("bench: counter %0d trial %0d not set up as planned", counter, shift));
  read_counters(value, 0);
  if (filter)
    request(cycle + 1, 1, TR_CONTROL, 0);
  drain();
endtask

task automatic test_clear();
  set_ready(0, cycle + 1, 1);
  set_ready(1, cycle + 1, 1);
  for (int counter = 1; counter < NUM_COUNTERS; counter++)
    for (int shift = -1; shift <= 1; shift++)
      clear_trial(counter, shift);
endtask

// STROBES AT RESET EDGES
// Strobes and register requests in the cycle before the reset, in its first and last cycles and
// in the first cycle after it, with events waiting in a stalled lane; then a cycle with acq low,
// and a reset in random traffic.
task automatic test_reset_edge();
  longint start;
  longint fall;
  longint rise;
  longint value[NUM_COUNTERS];

  start = cycle + 4;
  set_ready(0, start, 0);
  set_ready(1, start, 1);
  round(start, 0, 3);
  request(start + 1, 1, TR_SHIFT, 2);
  request(start + 2, 1, TR_OFFSET + 1, 1);

  fall = start + 24;
  rise = fall + 8;
  reset_pulse(fall, 8);
  event_at(fall - 1, 3, 9);
  event_at(fall, 4, 10);
  event_at(fall + 1, 5, 11);
  event_at(fall + 7, 6, 12);
  event_at(rise, 6, 13);
  event_at(rise, 7, 14);
  event_at(rise + 1, 4, 15);
  event_at(rise + 3, 7, 16);
  for (longint at = fall - 2; at <= rise + 1; at++)
    event_at(at, LANE_COLS + 1, 20);

  request(fall - 1, 0, TR_SHIFT);
  request(fall, 1, TR_WINDOW, 8'h55);
  request(fall + 3, 0, TR_CONTROL);
  request(fall + 7, 1, TR_OFFSET + 2, 77);
  request(rise, 0, TR_SHIFT);
  request(rise + 1, 0, TR_WINDOW);
  request(rise + 2, 0, TR_OFFSET + 2);
  request(rise + 3, 0, TR_OFFSET + 1);
  set_ready(0, fall + 2, 1);

  wait_until(rise + 30);
  if (counter_value(CNT_STROBES, cycle) != 6 || counter_value(CNT_OVERRUNS, cycle) != 2)
    fail("bench: reset edges not set up as planned");
  read_counters(value);

  // acq low for one cycle: its strobes are not taken either, and start no spacing
  start = cycle + 4;
  set_acq(start, 0);
  set_acq(start + 1, 1);
  event_at(start - 1, 4, 5);
  event_at(start, 4, 6);
  event_at(start, 5, 7);
  event_at(start + 1, 5, 8);
  event_at(start + 3, 4, 9);
  wait_until(start + 30);
  read_counters(value);

  // reset in the middle of random traffic, with a read in every cycle around it
  start = cycle + 4;
  ready_percent[0] = 50;
  ready_percent[1] = 50;
  random_traffic(start, start + 120, 8);
  fall = start + 40 + $urandom_range(40);
  reset_pulse(fall, 8);
  for (longint at = fall - 3; at <= fall + 10; at++)
    request(at, 0, $urandom_range(1) ? TR_COUNTER : TR_SHIFT);
  wait_until(start + 140);
  ready_percent[0] = 0;
  ready_percent[1] = 0;
  drain();
  wait_lanes_empty();
  read_counters(value);
endtask
