Tile run 01: first placement of the tile RTL
============================================

The tile RTL of commit b6a76f0 was synthesized, floorplanned, swapped to scan flops, stitched
into four chains and placed with setup repair, on 4 threads::

    make tile-place tile-check tile-abstract tile-picture TILE_RTL_COMMIT=b6a76f0

``TILE_RTL_COMMIT`` exports that commit's RTL under ``build/tile/rtl``, so the run leaves out
edits that were still open in the working tree.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesized
     - Placed
   * - Cells
     - 16,294
     - 17,844
   * - Flops
     - 3,247
     - 3,247 (all SDFH)
   * - Cell area
     - 2,279.3 um2
     - 2,585.4 um2
   * - SLVT cells
     - 8.4%
     - 10.4%
   * - Flops behind clock gates
     - 98.4%
     - 98.4%

The 52 free-running flops are the three-stage grant pipelines of the 16 columns and the wake
and reset registers. Synthesis met the 714 ps clock with 1 ps to spare by its own estimate.
The tile has about half the 32,000 cells that the plan assumed at 16 columns.

Outline
-------

The first outline followed the synthesized area: 2,279.3 um2 x 1.16 / 0.68 gives a core of
3,890 um2, and with a margin of 0.54 um and the height rounded to 1.08 um the die is
90.72 x 45.36 um (core 3,969 um2). Placed cells and taps fill 65.6% of the core already, so the
routed tile may end slightly above 68% once the clock tree and hold buffers are in. The
outline was set again after a trial through the clock tree (see the record of runs 02 to 04).

Placement
---------

Setup at the slow corner, from ``build/tile/reports/placed/summary.txt``::

    slow setup_wns_ps 19.9 setup_tns_ps 0.0 hold_wns_ps 19.5
    fast setup_wns_ps 139.6 setup_tns_ps 0.0 hold_wns_ps 2.7

The worst paths run from a column's slot timestamp through the coincidence compare into its
``filtered_q`` flag (``g_column[14].u_column.slot_time_q[3]`` to
``g_column[14].u_column.filtered_q``, 22 cells, +19.9 ps), and from ``rst_n`` into
``u_config.rdata_q`` (+20.0 ps), where the port budget leaves 45% of the period inside the tile.

The placer put the register groups in data-flow order without guidance, so none was added.
Mean height over the core (0 south, 1 north) and share inside the north band (top 40%):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Mean height
     - In north band
   * - capture
     - 594
     - 0.91
     - 99.5%
   * - decode
     - 414
     - 0.77
     - 90.8%
   * - slot
     - 452
     - 0.64
     - 62.6%
   * - range
     - 368
     - 0.41
     - 3.5%
   * - bin
     - 196
     - 0.34
     - 0%
   * - lanes
     - 548
     - 0.21
     - 0%
   * - counters
     - 259
     - 0.16
     - 1.5%

The floorplan check (``make tile-check``) passed all 18 items: aspect 2.000, utilization
0.656, pins on their sides and in column order, M6 as top layer, four chains of 811 to 812
flops that hold every flop. ``make tile-check-fails`` shows it failing on the disturbed tile.

Early sign-off
--------------

``signoff run signoff/lidar_tile.toml --early build/tile/placed.def`` gave SIGNOFF PARTIAL:
lock, placement (taps), exceptions, constrained and sdc passed. The design description of the
tile was not in the repository yet, so that run used a stand-in with the same RTL files and
clock. Once the description had landed, the same command on the placed tile of run 04 gave
SIGNOFF PARTIAL again, with the same five groups passing (13,139 timed endpoints, 4 exceptions).

A first early run failed the sdc check::

    fail input_delay/func: rst_n, scan_in[0], scan_in[1] and 2 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 1 more: no [[timing.port]] gives output_ns

The constraints gave these ports 55% of the period already, but the configuration had no
budget entries for them. Entries for ``rst_n``, ``scan_in*`` and ``scan_out*`` at 55% fixed it.

A trial on the working tree before the commit showed the scan swap moving the test input of
all 19 clock gates from its repaired net to the bare ``scan_en`` port. The swap now joins only
gates whose test input is open or tied.

Not run
-------

Clock tree, hold repair and routing, so no overflow, router violations or IR drop yet. Hold
figures above have ideal clocks. The timing views in ``build/tile/abstract`` rest on this
placement with ideal clocks and estimated wires, and are provisional.
