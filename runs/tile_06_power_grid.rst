Tile run 06: power grid against the drop budget
===============================================

The tile's share of the static drop is 0.3% (locked). The first grid kept the stock M5 pairs
every 5.4 um and stopped every second pair over the top 40% of the core, to leave M5 tracks
to the column bus. Before routing, we estimated the drop of the tile's own grid on the
database after the clock tree of run 05, with every supply pin as a source and power from a
fixed input activity of 0.1 at the slow libraries (26.3 mW, of which 7% clock)::

    make tile-ir TILE_RTL_COMMIT=4cc3796

This activity leaves the clock gates open far more than the workload will, so the figures are
for comparing grids, not a sign-off value.

.. list-table::
   :header-rows: 1

   * - M5 pair pitch
     - Thinned over
     - Worst drop on VDD
   * - 5.4 um
     - top 40%
     - 1.43%
   * - 5.4 um
     - top 20%
     - 0.91%
   * - 5.4 um
     - nothing
     - 0.69%
   * - 2.7 um
     - top 40%
     - 0.60%
   * - 2.7 um
     - top 20%
     - 0.38%

The worst node of the first grid lay at (39.1, 29.4) um, inside the band where the M5 pairs
stopped: the rails there carried their current up to 10.8 um to a strap. Spacing M6 straps at
5.4 um in place of 2.7 changed nothing here, because every M6 strap is a supply pin in this
analysis; at the top, M6 carries the current between the top's M7 straps, so it stays at 2.7 um.

The capture registers, where the column bus ends, lie at a mean height of 0.91, and 93% of
them in the top 20%. The grid now has M5 pairs every 2.7 um, with every second pair stopping at
the lower edge of the top 20%, so the bus still finds the stock 5.4 um spacing there. M5 power
takes 11.6% of the M5 tracks below the band and 5.8% in it.

After the change (run 06) the estimate read 0.35% on VDD and 0.36% on VSS at the same activity.
Placement moved a little with the grid: setup +33.5 ps placed and +6.2 ps after the tree,
hold +9.2 ps after the tree, 62.4% of the core placed.

After the tree the nearest setup ends besides the lanes' ``ev0_ready`` paths (+6.2 ps) are the
clock gate enables fed by ``acq``: ``u_east.u_neighbor_gate`` (+9.8 ps), ``u_west.u_neighbor_gate``
(+12.7 ps) and the 16 capture gates (``g_column[0].u_column.u_capture_gate``, +12.9 ps, and
up). ``acq`` enters on the south edge, and ``strobe & acq`` (``lidar_neighbor.sv``,
``lidar_column.sv``) reaches gates under the north edge, whose clock comes before the
registers' mean arrival from which its 55% budget counts.

Not run: routing, and the drop at the workload's power, which sign-off measures.

The early sign-off run on this placement gave SIGNOFF PARTIAL, with lock, placement,
exceptions, constrained and sdc passing (13,835 timed endpoints, 4 exceptions).
