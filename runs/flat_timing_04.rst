Flat timing 04: the top's wires from the open extractor, and arrivals by class
==============================================================================

Flat timing (``make flat-timing``, scripts/flat_timing.tcl) now reports the mean late arrival
of the top's registers by class (the tap that clocks them, by the rules of ``make
top-clock-classes``), and it extracts the top's wires with the open extractor from the routed
DEF, as sign-off and the flow's own ECO timing do, in place of the layout tool's extraction of
the routed database. Both runs below time the layout of release 1.2 (run top-17), rebuilt
from commit 36a9fa3 in the project's build folder: its flow figures, hold buffers (1,638) and
flat figures under the old extraction equal those of the release.

Diagnosis
---------

The design review asked for the balance's offsets by class (design review, row B11). With
the class line added, the old flat timing and the flow's class report of the same layout
disagreed by class: the slices read 6.6 ps (slow) and 7.0 ps (fast) later in the flow than in
flat timing, the spine halves and the control clock within 2.3 ps. Arrivals along the trunk
(late, slow corner, ps), read by a probe in both set-ups, put the difference on the trunk's
quarter and pair stages:

.. list-table::
   :header-rows: 1

   * - output
     - flow (open extractor)
     - flat, layout tool's extraction
   * - root, centre, repeaters
     - 36.4, 69.2, 110.1 / 108.3
     - 36.6, 69.6, 109.8 / 107.5
   * - quarters (west / east)
     - 161.5 / 153.4
     - 155.2 / 151.3
   * - pairs 0 to 3
     - 210.0, 211.3, 203.3, 200.5
     - 201.2, 203.1, 197.9, 197.2

The west repeater net alone took 12.3 ps to the quarter's input in flat timing and 16.8 ps in
the flow (slew 43.1 against 55.3 ps). The tile boundary is not the cause: flat timing joins
the tile's own parasitics to the top's net at the tile pin (the pair net's wire capacitance
reads 21.34 fF, the top's 13.28 fF and the tile's 4.03 fF for each of the two tiles). The
cause is the extraction: the layout tool's own extractor, which the ECO had already stopped
using for that reason, reads these long wires lighter than the open extractor.

Results
-------

Flat timing with the open extractor (``make flat-timing``)::

    FLAT func SS arrival tile_early_mean_ps 346.2 tile_late_mean_ps 407.5 top_early_mean_ps 347.7 top_late_mean_ps 406.3
    FLAT func SS classes control 107 412.1 slice 2234 405.5 spine_east 2022 407.0 spine_west 79 404.4
    FLAT func SS setup_wns_ps 19.0 hold_wns_ps 14.3 PASS
    FLAT func FF arrival tile_early_mean_ps 230.7 tile_late_mean_ps 267.6 top_early_mean_ps 227.2 top_late_mean_ps 263.6
    FLAT func FF classes control 107 257.9 slice 2234 268.0 spine_east 2022 259.2 spine_west 79 258.4
    FLAT func FF setup_wns_ps 157.9 hold_wns_ps 3.0 PASS
    FLAT shift SS setup_wns_ps 4666.5 hold_wns_ps 14.3 PASS
    FLAT shift FF setup_wns_ps 5330.1 hold_wns_ps 3.0 PASS

The check still fails on a bad input: with a clock 10% faster than the specification's
(``make flat-timing-fails``) the functional mode at the slow corner reads setup -52.4 ps.

.. list-table:: The same layout under both extractions (late means in ps, slow / fast)
   :header-rows: 1

   * - figure
     - layout tool's extraction
     - open extractor
     - flow's class report
   * - tiles' registers
     - 400.3 / 260.7
     - 407.5 / 267.6
     -
   * - top's registers
     - 404.2 / 260.2
     - 406.3 / 263.6
     -
   * - slices
     - 400.0 / 261.8
     - 405.5 / 268.0
     - 406.6 / 268.8
   * - spine east
     - 408.3 / 258.5
     - 407.0 / 259.2
     - 407.0 / 259.2
   * - spine west
     - 406.7 / 258.6
     - 404.4 / 258.4
     - 404.4 / 258.4
   * - control clock
     - 413.4 / 257.0
     - 412.1 / 257.9
     - 412.1 / 257.9
   * - worst hold, func and shift FF
     - +4.0 ps
     - +3.0 ps
     -
   * - worst hold across the tile boundary, FF (tile to top / top to tile)
     - +22.1 / +46.8 ps
     - +26.1 / +40.5 ps
     -

What it means
-------------

- The flow's timing and flat timing now agree class by class within 1.1 ps (the slices; the
  flow's class report counts 2,202 slice registers, flat timing 2,234), so one balance offset
  serves every class, and the offsets by class of the review come out equal.
- On this extraction the top's registers sit 1.2 ps early at the slow corner against the
  tiles' (late means) and 4.0 ps early at the fast one (3.5 ps in early means), within the
  target of 5 ps, where the old extraction read 3.9 ps late and 0.5 ps early. The offsets of
  the balance move by those amounts (design plan, section Clock trunk).
- The worst flat hold, 3.0 ps at the fast corner in both modes, is a path inside the top
  (a readout entry's scan input), which the flow's own hold ECO, on the same extractor,
  repaired to its 3 ps margin; the old flat timing read it 1 ps better. It meets the flat
  target of 3 ps with nothing to spare. The flat rounds of the hold ECO extract the same way
  from the next run on.
