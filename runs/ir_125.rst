Static drop at 1.25 times full-load power
=========================================

The requirement is a static drop of at most 3% per rail at 1.25 times full-load power, where
full load is the sustained workload. Sign-off measures each level alone at the power of its
whole workload run, which averages the acquisition with the idle and readout phases: 3.13 mW
a tile and 155.9 mW at the top (banks 149.7 mW of it, estimate), against 9.6 mW a tile and
213.6 mW in all in the full-load window of power run 03. So the sign-off figures (tile 0.208%,
top 0.65%, runs tile-09 and top-09) do not show the requirement, and we measure it with our
own sessions, after the power cases::

    make -j2 power-reports THREADS=1     # power-ir runs last, on 1 thread

Both levels take the full-load case of power run 03 (final top of commit 1680283, routed tile
of run tile-07, activity 2132 to 4988 ns), at the typical corner and 0.7 V:

- Each cell's power from the activity (internal, switching and leakage) is multiplied by 1.25
  and given to the grid analysis with ``set_pdnsim_inst_power`` in place of its own. Leakage
  scales with the rest, so the analysis carries exactly 1.25 times the full-load power.
- The tile is solved alone, fed at its M6 supply pins as sign-off feeds it, once for each of
  the eight tile instances with that instance's activity.
- The top is solved with its wires extracted, fed at the bump pads of its sign-off
  configuration (16 um squares on M9, 17 a rail). Each tile instance takes its own
  standard-cell power from the tile session, and each bank its Liberty figure from the
  activity, at least 2.0 mW (3.9 mW each, an estimate).
- Resistances are the database's, which the flow set from the platform's RC values, and M8
  and M9 take the extraction rules' values from the route stage's hook.
- The drops of the two levels add, since the tile's is counted from its pins, whose voltage
  the top sets. The check adds the worst tile to the worst pin of the top for each rail and
  fails above 3%. The sum through each tile's own pins is printed beside it.

Powers in the analysis, at 1.25 times full load: top cells 15.57 mW, tiles 95.60 mW, banks
155.86 mW (estimate), 267.03 mW in all.

.. list-table:: Worst static drop, share of 0.7 V
   :header-rows: 1

   * - level
     - VDD, 1.00 x
     - VSS, 1.00 x
     - VDD, 1.25 x
     - VSS, 1.25 x
     - share of the plan at 1.25 x
   * - tile (worst of the eight instances)
     - 0.316%
     - 0.315%
     - 0.395%
     - 0.394%
     - 0.375%
   * - top (estimate, banks)
     - 0.784%
     - 0.706%
     - 0.980%
     - 0.882%
     - 2.625%
   * - sum (estimate)
     - 1.100%
     - 1.021%
     - 1.375%
     - 1.276%
     - 3%
   * - through the worst tile's own pins (estimate)
     - 0.651%
     - 0.651%
     - 0.814%
     - 0.814%
     -

::

    VDD      0.395     1     0.980     1.375     0.814 (tile 5)    3.0  clkbuf_leaf_21_clk
    VSS      0.394     0     0.882     1.276     0.814 (tile 4)    3.0  clkbuf_5_3_0_clk
    PASS VDD drop 1.375% at 1.25 times full-load power, limit 3.0%
    PASS VSS drop 1.276% at 1.25 times full-load power, limit 3.0%

The requirement holds with 1.6 points to spare on VDD and 1.7 on VSS. The worst pins of the
top are clock buffers in the macro row (148.8, 36.5 um and 397.9, 34.0 um), and those of the
tile are clock leaf buffers (``clkbuf_leaf_44__03422_``, ``clkbuf_leaf_51__03422_``), which
switch on every cycle and draw the same in each tile. The top's figure rests on the bank
power, which is an estimate, and so does the sum.

The tile alone reads 0.395%, 0.02 points over its share of the plan's budget scaled to 1.25
times (0.375%), and 0.316% at full load against 0.3%. The shares were set for the power that
sign-off measures, at which the tile reads 0.208%. The requirement limits the sum, which the
top's low drop keeps far below 3%, so we leave the shares as they are and list the tile's
figure in the plan.

Checks of the method
--------------------

- The run at 1.00 times (``make power-ir POWER_IR_SCALE=1.00 POWER_IR=build/power/ir_100``)
  gives exactly 1/1.25 of every figure, as a static drop must.
- The grid analysis reports 0.267 W on each rail of the top and 11.8 to 12.0 mW on each tile,
  the powers that we gave it.
- A one-off session on tile 3 with the activity alone, no powers given, computed 9.61 mW and
  2.21 mV on VDD, equal to our 9.61 mW and 2.211 mV at 1.00 times.
- The check fails on a top fed from one VDD and one VSS bump at its west end
  (``make power-ir-fails``, sources in ``tests/cases/ir_west_bumps``)::

      FAIL VDD drop 145.906% at 1.25 times full-load power, limit 3.0%
      FAIL VSS drop 142.120% at 1.25 times full-load power, limit 3.0%

  A drop above the supply only shows that the linear solution has no meaning there.

Not covered
-----------

- The tile is fed along the whole length of its M6 pins, as sign-off feeds it, and the top's
  voltage file gives one point for each tile pin, so the M6 between the top's M7 straps is in
  neither figure. A one-off session fed tile 3 only where the top's 18 M7 straps of each rail
  cross its pins: 2.27 mV on VDD and 2.23 mV on VSS against 2.21 and 2.20 mV, 0.009 points
  more at 1.00 times. It is not part of the target.
- Bank power comes from the typical-only macro view and is an estimate.
- The typical corner only, without glitches, and only static drop. Current density is not
  judged.
- Sign-off takes the kit's resistances, and we take the database's. We did not compare them
  layer by layer.
- A new top layout needs ``make power-reports`` again, which repeats this run.
