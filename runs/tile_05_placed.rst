Tile run 05: placement of the revised tile RTL
==============================================

The tile RTL of commit 4cc3796 registers the reset port, splits the row rank into terms and
reads the lanes from a ring with a head register. It went through the flow with the outline
rule of runs 02 to 04 (growth 1.24), on 4 threads::

    make tile-cts tile-check tile-check-fails tile-abstract tile-picture TILE_RTL_COMMIT=4cc3796
    signoff run signoff/lidar_tile.toml --early build/tile/placed.def

A second run after a change of the synchronizer pattern in the scan stitch gave the same
figures, so the flow repeats exactly at the same inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesized
     - Placed
     - After the tree (trial)
   * - Cells
     - 16,725
     - 18,284
     - 19,925
   * - Flops
     - 3,421
     - 3,421
     - 3,421
   * - Cell area
     - 2,361.8 um2
     - 2,699.2 um2
     - 2,848.5 um2
   * - SLVT cells
     - 8.3%
     - 17.1%
     - 8.0%
   * - Flops behind clock gates
     - 98.5%
     - 98.5%
     - 98.5%
   * - Setup WNS / TNS, slow
     - 0 ps by the synthesis estimate
     - +34.9 ps / 0
     - +13.8 ps / 0
   * - Hold WNS, fast
     -
     - +3.3 ps (ideal clocks)
     - +10.1 ps

The die is 95.04 x 47.52 um (core 4,363.5 um2). Placed cells and taps fill 62.3% of the core,
and the cells after the tree 65.3%. Global placement ended at an overflow of 0.0996.

Worst placed paths run from ``ev1_ready`` into the lane's head register
(``u_lane1.head_q[2]``, +34.9 ps). After the tree they are ``ev0_ready`` into
``u_lane0.head_q[14]`` (+13.8 ps), ``u_config.offset_q[13][0]`` into
``g_column[13].u_column.range_difference_q[13]`` (+14.2 ps) and the coincidence window from
``g_column[8].u_column.slot_time_q[4]`` into ``g_column[7].u_column.range_valid_q`` (+14.4 ps).
The worst hold paths are scan links inside a column, such as
``g_column[9].u_column.decode_time_q[10]`` into ``capture_coarse_q[1]`` (+10.1 ps).

The register groups lie in data-flow order again: capture at a mean height of 0.91 (98% in the
north band), decode 0.76, slots 0.64, range 0.46, binning 0.38, lanes 0.20 and counters 0.19.

The floorplan check passed its 18 items (utilization 0.623, four chains of 855 to 856 flops)
and failed the disturbed tile on five. The early sign-off run gave SIGNOFF PARTIAL: lock,
placement, exceptions, constrained and sdc passed, with 13,835 timed endpoints and 4
exceptions.

Not run: routing, so the outline still waits for the routed utilization; IR drop.
