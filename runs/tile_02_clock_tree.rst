Tile runs 02 to 04: clock tree trial and the outline
====================================================

Placement was the goal of the first pass, but the outline rests on how much the tile grows
after it, so the placed tile of run 01 was taken through the clock tree and hold repair
(``make tile-cts TILE_RTL_COMMIT=b6a76f0``). Hold figures are at the fast corner, setup at the
slow one, on estimated wires.

Run 02: stock repair after the tree
-----------------------------------

The stock tree step repaired timing with the constraints of placement, whose port delays count
from the ideal clock edge. Every input path then looked short for hold by the whole tree
latency::

    [INFO RSZ-0046] Found 1622 endpoints with hold violations.
    [INFO RSZ-9488] 2322 endpoints that miss hold take setup slack, which setup repair has to win back.
    [INFO DPL-0009] Utilization: 75.2%

The padding cost setup everywhere (-97 ps, worst to ``scan_out[3]``). The tree step now skips
its own repair; a hook sets ``clock_tree_built``, reads the flow constraints again so that port
delays count from the mean clock arrival at the registers, propagates the clocks and then
repairs setup and hold.

Run 03: budgets read after the tree
-----------------------------------

Hold repair shrank to 58 buffers. The remaining setup misses were all ports into clock gates::

    test_mode -> u_root_gate.u_icg                 -14.6 ps
    scan_en   -> u_root_gate.u_icg                 -14.5 ps
    scan_en   -> u_west.u_neighbor_gate.u_icg       -7.3 ps
    g_column[4].u_column.slot_time_q[0] -> g_column[4].u_column.range_difference_q[13]   -5.5 ps

The gates sit near the clock root, so their check comes a tree latency before the registers'
mean arrival, from which the 55% port budget counts. ``test_mode`` feeds the root gate's enable
directly (``root_enable = awake_q | test_mode`` in the tile's top module). Both pins are held
constant by case analysis in both sign-off modes, and ``scan_en`` changes only on the 10 ns
shift clock, so the flow constraints now time them for hold only (a setup false path with its
reason). Sign-off's modes do not contain it.

Cell area grew from 2,279.3 um2 synthesized to 2,763.8 um2 with the tree and hold buffers,
21%, against the 16% that had sized the outline. At the old core of 3,969 um2 that is about
70% before routing.

Run 04: outline for 24% growth
------------------------------

The outline now takes a growth of 1.24 (21% measured and 3% for repair after routing), which
gives a die of 92.88 x 46.44 um (core 4,164 um2). The netlist changed slightly with the flow
constraints (16,420 cells, 2,296.4 um2, SLVT 12.6%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01 placed
     - Run 04 placed
     - Run 04 after the tree
   * - Die
     - 90.72 x 45.36 um
     - 92.88 x 46.44 um
     - 92.88 x 46.44 um
   * - Setup WNS, slow
     - +19.9 ps
     - +19.7 ps
     - +5.1 ps
   * - Setup TNS
     - 0
     - 0
     - 0
   * - Hold WNS, fast
     - +2.7 ps (ideal clocks)
     - +3.0 ps (ideal clocks)
     - +9.4 ps
   * - Cell area
     - 2,585.4 um2
     - 2,615.0 um2
     - 2,789.3 um2
   * - Share of the core
     - 65.6%
     - 63.2%
     - 67.4%

After the tree the worst paths are port paths on the south edge: ``rst_n`` into
``u_east.captured_q`` (+5.1 ps) and ``ev0_ready`` into ``u_lane0.level_q[4]`` (+5.3 ps). These
ports keep 45% of the period inside the tile.

Not run: routing, so utilization after routing repair, overflow and router violations are
still open; the outline is to be checked on the first routed tile.
