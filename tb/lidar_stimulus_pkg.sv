// Column stimulus patterns, kept as a schedule of strobes by cycle.
package lidar_stimulus_pkg;

  import lidar_pkg::*;
  import lidar_model_pkg::*;

  typedef struct {
    int col;
    logic [COARSE_W-1:0] coarse;
    logic [FINE_W-1:0] fine;
    logic [ROW_W-1:0] row;
  } strobe_item_t;

  class column_stimulus;

    strobe_item_t schedule[longint][$];
    longint last_cycle[NUM_COLS];
    logic [ROW_W-1:0] row_codes[84];
    lidar_model model;

    function new(lidar_model model_handle);
      model = model_handle;
      row_code_table(row_codes);
      foreach (last_cycle[c])
        last_cycle[c] = -1000;
    endfunction

    function void add(longint at, int col, logic [COARSE_W-1:0] coarse, logic [FINE_W-1:0] fine,
                      logic [ROW_W-1:0] row);
      strobe_item_t item;
      item.col = col;
      item.coarse = coarse;
      item.fine = fine;
      item.row = row;
      schedule[at].push_back(item);
      if (at > last_cycle[col])
        last_cycle[col] = at;
    endfunction

    function logic [FINE_W-1:0] fine_code(int value, bit bubbles);
      logic [FINE_W-1:0] code;
      code = '0;
      if (!bubbles) begin
        for (int i = 0; i < value; i++)
          code[i] = 1'b1;
        return code;
      end
      while ($countones(code) < value)
        code[$urandom_range(FINE_W - 1)] = 1'b1;
      return code;
    endfunction

    // 0 a valid row, 1 a collision, 2 weight two or less, 3 a rank above 63
    function logic [ROW_W-1:0] random_row_code(int kind);
      logic [ROW_W-1:0] code;
      case (kind)
        0: return row_codes[$urandom_range(63)];
        1: begin
          do code = ROW_W'($urandom); while ($countones(code) < 4);
          return code;
        end
        2: begin
          do code = ROW_W'($urandom); while ($countones(code) > 2);
          return code;
        end
        default: return row_codes[$urandom_range(83, 64)];
      endcase
    endfunction

    function void add_event(longint at, int col, int t, logic [ROW_W-1:0] row, bit bubbles = 0);
      add(at, col, COARSE_W'(t >> 4), fine_code(t & 15, bubbles), row);
    endfunction

    // Every column of [first, last] strobes every 8 cycles through the whole window,
    // aligned in the first half and at a random phase per column in the second
    function void workload(longint frame_at, longint acq, int first, int last, int spread = 245);
      longint w0;
      longint w1;
      w0 = frame_at + ACQ_DELAY;
      w1 = w0 + acq - 1;
      for (int c = first; c <= last; c++) begin
        int phase;
        phase = $urandom_range(7);
        for (longint s = w0; s <= w1; s += 8) begin
          longint at;
          at = (s - w0 < acq / 2) ? s : s + phase;
          if (at > w1)
            break;
          add_event(at, c, model.offset[c] + $urandom_range(spread), row_codes[$urandom_range(63)]);
        end
      end
    endfunction

    // Random traffic: overruns, collisions, code errors, filter and range misses, fine bubbles
    function void random_traffic(longint from, longint to, int first, int last,
                                 int overrun_percent, int error_percent, int spread);
      for (int c = first; c <= last; c++) begin
        longint at;
        at = from + $urandom_range(12);
        while (at <= to) begin
          int kind;
          int draw;
          int t;
          draw = $urandom_range(99);
          kind = 0;
          if (draw < error_percent)
            kind = 1 + $urandom_range(2);
          t = model.offset[c] + $urandom_range(spread) - spread / 8;
          if (t < 0)
            t = 0;
          if (t > 16383)
            t = 16383;
          add_event(at, c, t, random_row_code(kind), $urandom_range(3) == 0);
          draw = $urandom_range(99);
          if (draw < overrun_percent)
            at += $urandom_range(7, 1);
          else if (draw < overrun_percent + 15)
            at += 8;
          else if (draw < overrun_percent + 25)
            at += 9;
          else
            at += $urandom_range(30, 10);
        end
      end
    endfunction

    // Ambient light: strobes at random columns, at least 8 cycles apart on a column
    function void ambient(longint from, longint to, int every);
      for (longint at = from; at <= to; at += $urandom_range(2 * every - 1, 1)) begin
        int c;
        c = $urandom_range(NUM_COLS - 1);
        if (at - last_cycle[c] >= 8)
          add_event(at, c, $urandom_range(16383), ROW_W'($urandom));
      end
    endfunction

    // Coincidence and binning edges: in each group of four columns the first two
    // strobe in rounds, at cycle distances of 0, 1, 7 and 8 and timestamp
    // distances of the window and one either side; the other two stay quiet.
    // From round to round the groups move by one column, so every column boundary,
    // tile edges included, gets pairs, and a column left without a partner
    // strobes alone. The distances step through their combinations with the
    // round, so each boundary meets the window limits more than once.
    function void coincidence_edges(longint from, longint to);
      int distances[7] = '{-8, -7, -1, 0, 1, 7, 8};
      int round;
      round = 0;
      for (longint base = from + 8 + $urandom_range(7); base + 8 <= to; base += 32) begin
        for (int a = round % 4; a < NUM_COLS; a += 4) begin
          int tile;
          int window;
          int range;
          int t;
          int t_neighbor;
          int distance;
          int boundary;
          int step;
          tile = a / COLS_PER_TILE;
          window = model.coinc_window[tile];
          range = 32 << model.bin_shift[tile];
          step = round / 4 + a / 4;
          boundary = (step / 2) % 8;
          case (boundary)
            0: t = model.offset[a] - 1;
            1: t = model.offset[a];
            2: t = model.offset[a] + range - 1;
            3: t = model.offset[a] + range;
            default: t = model.offset[a] + $urandom_range(range - 1);
          endcase
          t_neighbor = t + ((step % 2) ? 1 : -1) * (window - 1 + step % 3);
          if (t < 0)
            t = 0;
          if (t_neighbor < 0)
            t_neighbor = 0;
          if (t > 16383)
            t = 16383;
          if (t_neighbor > 16383)
            t_neighbor = 16383;
          distance = distances[step % 7];
          add_event(base, a, t, row_codes[$urandom_range(63)], $urandom_range(1));
          if (a + 1 >= NUM_COLS)
            continue;
          // now and then the matching strobe is an overrun of a first one that does not match
          if (step % 5 == 4)
            add_event(base + distance - 3, a + 1, t_neighbor + 2 * window + 5, random_row_code($urandom_range(3)));
          add_event(base + distance, a + 1, t_neighbor, random_row_code($urandom_range(5) == 0 ? 1 : 0));
        end
        if (round % 4 >= 2)
          add_event(base, 0, model.offset[0] + 1, row_codes[$urandom_range(63)]);
        round++;
      end
    endfunction

    // strobes in every cycle of [from, to] on eight spread columns, for grants
    function void every_cycle(longint from, longint to);
      for (longint s = from; s <= to; s++)
        for (int c = 0; c < 8; c++)
          if (last_cycle[c * 17] < s)
            add_event(s, c * 17, $urandom_range(16383), ROW_W'($urandom));
    endfunction

  endclass

endpackage
