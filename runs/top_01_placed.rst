Top runs 01 to 05: floorplan and first placement
================================================

The top was synthesized with the tile and the bank register file as cells of their Liberty
views, floorplanned, swapped to scan flops, stitched and placed with setup repair at the
slow corner, on 4 threads::

    make top-place top-check top-picture top-power-sources

Runs 01 to 04 took a provisional tile Liberty, made by hand in ``build/top`` and not kept,
because the tile level had written only its LEF. Run 05 took the tile's own LEF and slow and
fast views (95.04 x 47.52 um). All runs are at 714 ps with 5% derates and ideal clocks.

Floorplan
---------

The die follows the tile outline, as ``flow/top/floorplan.tcl`` derives it:

.. list-table::
   :header-rows: 1

   * - Part
     - Size
   * - Tile pitch
     - 95.04 + 7.776 = 102.816 um (a multiple of 0.432 um)
   * - Width
     - 2 x 9.072 + 8 x 95.04 + 7 x 7.776 = 832.896 um
   * - South band
     - 44 rows from 1.08 um, banks from 12.96 um
   * - Banks
     - 33.6 um, top at 46.56 um
   * - Gap band
     - tiles from 51.84 um (a multiple of 8.64 um)
   * - Tiles and port strip
     - 47.52 + 5.4 um, core top 104.76 um, die 105.84 um

Banks 0 and 2 of each tile are mirrored (MY) so that their pins face east, banks 1 and 3
stand upright facing west, and banks 1 and 2 stand back to back at the tile's middle. Each
pair of engines lies between two banks that face it. The 4,608 column ports sit on M5 within
0.48 um of the tile pins that their nets reach, in column order; the 268 stream, control,
clock and scan ports sit at the middle of the south edge. The floorplan check passed all 58
of its items on run 05 (``make top-check``) and failed, as it must, on a copy with one bank
turned and one port moved (``make top-check-fails``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Slow WNS
     - What it showed
     - Fix
   * - 01
     - none
     - Partial blockages beside the bank pins, which keep room for hold buffers, made the
       legalizer take 5,008 taps off their rows (DPL-0004, DPL-0033).
     - The bands are removed once global placement has spread the cells
       (``flow/top/hold_room.tcl``).
   * - 02
     - -205.2 ps
     - Every miss was a scan port under the core clock, for example
       ``g_tile[0].u_tile/scan_out[0]`` to ``scan_out[0]`` at -205.2 ps: the long runs from
       the tiles' chain ends to the south edge.
     - Setup-only false paths on the scan ports in the functional constraints, with the
       reason written; the shift mode times them.
   * - 03
     - +33.0 ps
     - Setup met, but 4,512 input port buffers had become HB1xp67 delay cells: the repair
       after detailed placement runs in a session of its own, which had no dont-use list.
     - ``flow/top/place_repair.tcl`` sets the flow's dont-use list first; port buffers are
       BUFx2 in RVT.
   * - 04
     - +36.9 ps
     - Timing-driven placement left 29 ports (scan ports, ``rst_ctrl_n``) on inverter pairs
       without a buffer.
     - ``flow/top/port_buffers.tcl`` gives each such port a buffer at its pin, and keeps all
       port buffers from repair.
   * - 05
     - +53.8 ps
     - The tile's own views; placed and checked.
     -

Run 05
------

From ``build/top/reports/placed/summary.txt``::

    slow setup_wns_ps 53.8 setup_tns_ps 0.0 hold_wns_ps 19.5
    fast setup_wns_ps 174.6 setup_tns_ps 0.0 hold_wns_ps 2.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesized
     - Placed
   * - Own cells (no tiles, banks or taps)
     - 14,908
     - 27,464 (4,871 port buffers, 7,594 repair buffers)
   * - Own cell area
     -
     - 3,816 um2
   * - SLVT cells
     - 8.0%
     - 10.3%
   * - Flops behind clock gates
     - 97.6%
     - 97.6% (4,304 of 4,410)
   * - Core utilization (cells, taps, tiles and banks)
     -
     - 57.1%

The worst setup paths at the slow corner:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_frame_control.frame_count_q[0]``
     - ``u_frame_control.frame_count_q[30]``
     - +53.8 ps
   * - ``ro_ready`` (port, 357 ps outside)
     - ``u_readout_control.read_pointer_q[2]``
     - +55.3 ps
   * - ``g_tile[1].g_bank[0].u_bank.u_ram.u_macro/rdata_out[28]``
     - ``g_tile[1].g_bank[0].u_bank.u_ram.u_macro/wdata_in[49]``
     - +56.1 ps

The third is the increment beside the macro read: 239.8 ps from the read clock to
``rdata_out`` (the typical view with 10% derate), ten cells, and the 50 ps setup of
``wdata_in``. The repair buffers gather on the readout chain
(``g_tile[k].u_readout_tile_node``, 1,125) and the register bus (418), which cross the
spine.

Early sign-off on the placed DEF::

    signoff run signoff/lidar_top.toml -D tile_views=build/top/trial/views --early build/top/placed.def

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_ctrl_n
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL lidar_top (not signed off): 5 passed

The folder named by ``tile_views`` held the tile's LEF and slow and fast views, and a
provisional typical view, which the tile level does not write yet; without it the timing
checks stop on the tile's missing typical Liberty.

Not run
-------

No clock tree, hold repair, routing or IR drop analysis. The slack above is with ideal
clocks, before the budgets are read again against the tree's mean arrival. The bank
macros' clock pins and the tiles' clock pins will need balancing against the flops behind
the bank gates, and the 50 ps hold of the bank inputs is still to be met.
