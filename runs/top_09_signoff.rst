Top run 09: whole sign-off on the frozen RTL
============================================

The top was rebuilt from the committed flow at RTL 203c6cd on 4 threads (a change to its make
include reran every stage), and its routed report equals run 08's: setup +3.4 ps slow, hold
+7.8 ps fast, no router markers. After the tile's run 09 (SIGNOFF PASS), the whole top run
went on 8 cores with the record written::

    make top-gds THREADS=4
    signoff run signoff/lidar_top.toml -j 8 --record

It took 92 minutes, with DRC the longest check (85 minutes).

::

    PASS  structure    7 of 7 items passed, 92 s
    PASS  crossings    5 of 5 items passed, 255 s
    PASS  slack        36 of 36 items passed, 864 s
    PASS  ir           2 of 2 items passed, 1832 s
    OPEN  mutants      1 of 2 items passed, 2811 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 5069 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row lidar_top:levels: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lidar_top:record: remove the row
            note: 19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lidar_top (not signed off): 27 passed; failed: levels, record; open: mutants

Levels and record failed only on their own pending rows, which the run showed to be stale:
the tile's PASS run now matches the top's RTL, and the top's figures are in
``runs/signoff.csv``. Both rows were removed. A run of levels alone on the same build then
passed (``signoff run --only levels``, 43 s). Record was not run again, since it needs the
figures of a whole run. Structure and crossings, which failed in run 08, pass with the
entries added after it. The one open check is mutants, as in signoff/pending: the five
survivors of the full draw change no output, by the reasoning given there, and no test was
found that tells them apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Verdict
     - FAIL: structure, crossings, levels, record; mutants open
     - FAIL: levels, record (stale pending rows, removed); mutants open
   * - Setup slack, slow / hold slack, fast
     - +9.5 ps / +8.6 ps
     - +9.5 ps / +8.6 ps
   * - Clock skew / latency / port skew
     - 87 ps / 445 ps / 41.6 ps
     - 87 ps / 445 ps / 41.6 ps
   * - Static IR drop
     - 0.65%
     - 0.65% (banks at their Liberty figure, an estimate)
   * - DRC / LVS
     - pass / pass
     - pass / pass
   * - Line / branch coverage
     - 99.2% / 96.7%
     - 99.2% / 96.7%
   * - Mutants, all / control
     - 25 of 30 / 15 of 20
     - 25 of 30 / 15 of 20
   * - Own placed cells / all levels, synthesized
     - 35,126 / 148,580
     - 35,126 / 148,580
   * - Power, workload (banks 149.7 mW of it, estimate)
     - 155.9 mW
     - 155.9 mW

The top is timed with the tile's Liberty views. Flat timing across the hierarchy on the same
layout misses hold on input ports by up to 7.2 ps (Flat timing 02), and is listed in
signoff/pending.
