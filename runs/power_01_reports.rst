Power run 01: idle, one-tile and full-load power on the routed design
======================================================================

The three power cases of the plan, and the idle case with ambient strobes, were measured on
the routed top (route stage of 10:10, its wires extracted in the power session) and the routed
tile with its own extracted parasitics, at the typical corner::

    make -j3 power-reports THREADS=1

Activity comes from gate-level runs of the bench on the two layout netlists together, one run a
case, over the window that the bench's RTL run prints (the acquisition for full load and one
tile, the 4,000 idle cycles for idle). Every cell has its own scope in the activity file, so
every leaf pin has its toggles and duty, clock pins behind closed gates included. The activity
covers 100% of the pins at both levels. Glitches are not counted, because the runs have no
delays. Each tile's power comes from the routed tile with the activity of its own instance, and
the eight are summed with the top's own cells. The 32 bank macros are taken from their Liberty,
which is a typical-only view, and are an estimate.

.. list-table:: Standard-cell power (typical corner)
   :header-rows: 1

   * - case
     - window (ns)
     - top cells (mW)
     - eight tiles (mW)
     - standard cells (mW)
     - of full load
     - limit
     - banks (mW, estimate)
   * - full load
     - 2132 to 4988
     - 12.57
     - 76.48
     - 89.05
     - 100%
     -
     - 124.69
   * - one tile (tile 3)
     - 2132 to 3560
     - 3.69
     - 12.73
     - 16.42
     - 18.44%
     - 30%
     - 19.11
   * - idle
     - 6932 to 9788
     - 2.09
     - 3.60
     - 5.68
     - 6.38%
     - 15%
     - 4.12
   * - idle, ambient strobes
     - 6932 to 9788
     - 2.09
     - 3.62
     - 5.72
     - 6.42%
     - 15%
     - 4.12

At full load each bank draws 3.9 mW by its Liberty, above the 2.0 mW floor of the
requirements, so the floor changes nothing there. In idle what remains is the clock up to the
gates and the free-running flops (2.64 mW of clock and 0.82 mW of flops in the eight tiles, 1.79
mW of clock at the top) and leakage; the banks' 4.1 mW idle figure is their leakage alone. In
the one-tile case the neighbors of tile 3 (tiles 2 and 4) draw 0.66 mW against 0.45 mW for the
others, since their neighbor slot gates open on tile 3's edge strobes.

From ``make power-ratios``::

    FIGURE power_full_mw 89.047
    FIGURE power_one_tile_mw 16.418
    FIGURE power_idle_mw 5.682
    FIGURE power_idle_ambient_mw 5.715
    FIGURE one_tile_ratio_pct 18.44
    PASS one_tile 18.44% of full-load standard-cell power, limit 30.0%
    FIGURE idle_ratio_pct 6.38
    PASS idle 6.38% of full-load standard-cell power, limit 15.0%
    FIGURE idle_ambient_ratio_pct 6.42
    PASS idle_ambient 6.42% of full-load standard-cell power, limit 15.0%

The check fails on the idle activity with every clock gate held open (each gate output,
every tree cell behind it and every register and macro clock pin at full rate), by
``make power-ratios-fails``::

    FIGURE idle_ratio_pct 98.00
    FAIL idle 98.00% of full-load standard-cell power, limit 15.0%

Gate-level runs took 174 s (one tile) to 492 s (full load) on one thread each, and each pair of
power sessions about a minute.

Not covered
-----------

- The top database was the route stage's, not a final one with fill; the figures should be
  repeated on the final top. The tile is its final database.
- The gate-level runs end at the window's end, so the bench's own checks ran to the end only in
  the RTL runs. One earlier full workload run on the placed netlist passed whole, but with its
  clock period rounded to 10 ps, so it shows function only.
- Glitches, and the short-circuit power of slow edges beyond what the Liberty tables hold.
- The tiles' output ports are loaded by their SDC's load in the tile sessions, and by the top's
  real wires in the top session, so those nets' switching (0.11 mW at full load) is counted
  twice, once at a small load.
