Top run 11: tiles balanced on the top's clock, and a hold ECO
===========================================================

Flat timing 02 found the tiles' registers clocked about 20 ps (fast) and 33 ps (slow) ahead
of the top's, and trial top-10 cured that with two fixed buffers per tile clock pin but missed
the sign-off's fast hold by 0.4 ps at one column input. Run 11 sizes the delay at each tile
clock pin from the routed tile's own insertion delay, and mends what routing leaves under a
3 ps hold margin by a scripted ECO on the routed database (design plan, section Tile clock
balance and hold margins). It was built from a clean build at commit 8702660 (netlists
identical to those of the frozen RTL) with ``make tile-views top-gds`` on 4 threads, and a
second build in another folder gave the same figures.

Clock tree and ECO
------------------

Tiles 2 and 4 took two ``BUFx4f`` stages and the others one::

    Clock tree: g_tile\[4\].u_tile, 2 stages: tile registers 267.7 ps against the top's 265.4 ps (fast), 535.9 ps against 506.2 ps (slow)

After routing, 20 endpoints (func) and 18 (shift) were under the margin, all tile column
inputs, and the ECO routed 20 buffers without a router marker::

    ECO select 5_4_routed.odb func fast min: 20 endpoints under 3.0 ps, worst 1.18 ps
    ECO select 5_5_eco.odb func fast min: 0 endpoints under 0.0 ps, worst 3.01 ps
    ECO select 5_5_eco.odb func slow max: 0 endpoints under 0.0 ps, worst 9.97 ps

On the final layout the gap between the flow's extraction and the sign-off's parasitics over
the worst 50 fast-corner hold endpoints was at most +1.23 ps (func) and +1.30 ps (shift),
inside the 3 ps margin (``make top-hold-gap``).

Sign-off
--------

The whole sign-off run (``signoff run signoff/lidar_top.toml -j 8``, 35 minutes) passed 28
checks. Mutants stayed open at 25 of 30 (runs/top_mutants_attempts.rst), and record failed
only because the top's cell area moved from its recorded 4,434.5 um2 to 4,625.8 um2 with the
new hold buffers, which a run with ``--record`` writes again::

    PASS  slack        36 of 36 items passed, 372 s
    PASS  drc          3 of 3 items passed, 1961 s
    OPEN  mutants      1 of 2 items passed, 1705 s
    FAIL  record       20 of 21 items passed, 0 s
            fail cell_area_um2: 4625.8, recorded as 4434.5 (within 88.7)

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - top-09
     - trial top-10
     - top-11
   * - sign-off setup, slow / hold, fast
     - +9.5 / +8.6 ps
     - not reached / -0.4 ps
     - +15.8 / +2.1 ps
   * - flat worst hold, func FF
     - -7.2 ps
     - +5.5 ps
     - +1.9 ps
   * - flat worst setup, func SS
     - +3.4 ps
     - +1.6 ps
     - +10.2 ps
   * - hold buffers at the top
     - 5,307
     - 10,768
     - 7,361
   * - of which at tile inputs
     - 800
     - 3,469
     - 2,223
   * - hold buffers in the tile
     - 1,577
     - 1,577
     - 1,577
   * - placed cells of the top
     - 35,126
     - 40,586
     - 37,197
   * - clock latency / skew
     - 445 / 87 ps
     - not run
     - 450 / 88 ps
   * - static drop (sign-off)
     - 0.65%
     - not run
     - 0.65%

Setup at the slow corner is +15.8 ps, 2.2% of the period. The fanout of ``ro_ready`` (about
170 loads) would be restructured only if that fell under 1% of the period, so it stays.

Not checked here: the hold-buffer counts of top-09 come from the same counting script run
on a rebuild of that layout; those of trial top-10 from its record.
