Tile run 08: whole sign-off of the routed tile
==============================================

The routed tile of run 07 (RTL 4cc3796) went through every check of its configuration, on 4
cores::

    signoff run signoff/lidar_tile.toml -j 4
    signoff run signoff/lidar_tile.toml -j 4 --record

Each run took about 31 minutes. The function checks ran the top-level bench with the tile
tested where it stands (all eight copies; power is that of ``g_tile[0]``).

First run: two failures
-----------------------

::

    FAIL  structure    5 of 6 items passed, 54 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[14], cfg_wdata[15]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lidar_tile: run once with --record, and commit it
    SIGNOFF FAIL lidar_tile (not signed off): 25 passed; failed: structure, record

The tile's widest register, a column offset, has 14 bits, and the interface specification's
tile register map gives ``OFFSET[c]`` as bits [13:0]. The register bus carries a 16-bit word,
so the tile reads ``cfg_wdata[13:0]`` only. The two bits are now listed under ``[[allow]]``
with that reason; no RTL change was needed. The record check had no figures of the tile yet,
so the second run wrote them (``runs/signoff.csv``).

Second run: SIGNOFF PASS
------------------------

::

    PASS  structure    7 of 7 items passed, 59 s
            note: unread inputs that are listed: 2
    PASS  slack        30 of 30 items passed, 754 s
    PASS  ir           2 of 2 items passed, 922 s
    PASS  drc          3 of 3 items passed, 1683 s
            note: the deck ran on 36 of the die's 50 windows; --seed draws others
            note: 22138 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1853 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lidar_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Our own report (run 07)
   * - Setup WNS, func, SS / TT / FF
     - +17.4 / +99.4 / +140.2 ps
     - +14.4 ps (slow)
   * - Hold WNS, func, SS / TT / FF
     - +25.3 / +14.5 / +7.2 ps
     - +9.3 ps (fast)
   * - Setup WNS, shift, SS
     - +4,196 ps
     -
   * - Clock latency, SS / skew / port skew
     - 196.8 / 9.3 / 5.9 ps
     - 208.0 / 7.0 ps (estimated wires)
   * - Clock slew at registers
     - 28.3 ps (limit 60)
     -
   * - DRC / router markers
     - 0 / 0
     - 0
   * - Utilization
     - 66.1%
     - 66.1%
   * - Placed cells (no taps or fill)
     - 20,044
     - 20,044
   * - Power, workload (of it clock, leakage)
     - 3.13 mW (0.93, 0.024)
     -
   * - Static IR drop
     - 0.208% (1.46 mV; limit 0.3%)
     - 0.35% at an input activity of 0.1 (run 06)
   * - Line / branch coverage, mutants killed
     - 99.3% / 97.1%, 86.7%
     -

The worst setup path at SS is ``ev0_ready`` into ``u_lane0.head_q[7]``, and the worst hold
path at FF is ``scan_in[3]`` into ``u_lane0.head_q[13]``. Our flow's fast-corner hold read
2.1 ps better than sign-off's, within the 10 ps margin that the repair keeps.

Notes the run printed, for the owners of the bench and the RTL:

* Four mutants survive, all in the tile's counters and configuration: two constant bits of the
  counter memory's write address (``u_counters.count_q``, ``u_counters.increment_q``),
  ``g_column[10].u_column.bin_row_q[0]`` stuck at 1 (``lidar_column.sv`` line 251), and
  ``u_config.request_addr_q[4]`` stuck at 0 in the counter index (``lidar_config.sv`` line 100).
* The RTL check rests 4 of 10,329 compare points (``u_counters.increment_q``) on 20,000
  random cycles rather than a proof.
* Equivalence and the RTL check compare with ``scan_en`` and ``test_mode`` low and leave the
  scan outputs out; the chains themselves are held by our floorplan check, not by a shift
  simulation in this run.

Not run: a shift simulation through the chains, and flat timing with the top.
