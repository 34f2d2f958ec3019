Top run 10: a trial with the tile clock pins later
==================================================

Flat timing 02 found the tiles' registers clocked on average about 20 ps (fast) and 33 ps
(slow) ahead of the top's, which moved the mean arrival that port budgets count from and left
input ports short of hold by up to 7.2 ps. In this trial the top's tree put two BUFx4f (RVT)
in series ahead of each tile's clock pin, right after the tree was built and before timing
repair. The change was built from a clean checkout, timed flat and signed off, and then taken
out again (see Decision). The layout of run top-09 stays the top's.

Flat timing passed in every mode and corner, the same in a trial folder and in the build::

    FLAT func SS setup_wns_ps 1.6 hold_wns_ps 25.3 PASS
    FLAT func FF setup_wns_ps 159.3 hold_wns_ps 5.5 PASS
    FLAT shift SS setup_wns_ps 4631.3 hold_wns_ps 25.3 PASS
    FLAT shift FF setup_wns_ps 5317.6 hold_wns_ps 5.5 PASS

The whole sign-off run (``signoff run signoff/lidar_top.toml -j 10``) passed every check it had
reached after 40 minutes but slack, which missed hold at the fast corner by 0.4 ps at one
endpoint in both modes::

    FAIL  slack        34 of 36 items passed, 814 s
            fail hold/func/FF: -0.000393 ns (at least 0), col_row[631] to g_tile[4].u_tile/col_row[55]; 1 of 18669 endpoints miss
            fail hold/shift/FF: -0.000176 ns (at least 0), col_row[631] to g_tile[4].u_tile/col_row[55]; 1 of 18669 endpoints miss

The path is a column input with its port buffer only. The tile's clock pin now comes 178 ps
after the edge at the fast corner. The flow's own report read +0.9 ps as its worst fast hold,
so its margin did not cover the sign-off's reading of this path.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-09
     - Trial
   * - Flow report, setup slow / hold fast
     - +3.4 / +7.8 ps
     - +5.3 / +0.9 ps
   * - Sign-off, hold fast
     - +8.6 ps
     - -0.4 ps (one endpoint)
   * - Flat, worst hold (func FF)
     - -7.2 ps
     - +5.5 ps
   * - Flat, worst setup (func SS)
     - +3.4 ps
     - +1.6 ps
   * - Own cells at routing
     - 35,166
     - 40,586
   * - Hold buffers
     - about 5,300
     - 10,768, of which 3,469 drive a tile column input directly
   * - Full-load standard-cell power
     - 89.06 mW
     - 89.26 mW (idle 6.21%, one tile 18.33%)

Decision
--------

The trial moves the miss from flat timing (an own check, -7.2 ps) into the sign-off's slack
(-0.4 ps at one endpoint) and doubles the hold buffers, because every column input now needs
padding. With too little time left for another whole sign-off run, the change was reverted,
and run top-09 remains the top's whole sign-off. The next step is the same change with a
hold margin of at least 1 ps more at the fast corner in the flow, or the single endpoint
mended by an ECO on the routed database, and a delay chosen from the measured arrivals rather
than two fixed buffers. The trial's sign-off run was stopped after routing, so DRC, clocks,
SDC, the constraint checks, levels and record were not run on it.
