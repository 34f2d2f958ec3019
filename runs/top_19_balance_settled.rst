Run top-19: a clock ECO that settles, and offsets from the open extractor
=========================================================================

Two findings of the design review on the spine taps and the two-corner balance were open at
release 1.2: the clock ECO ran four rounds without checking that the last one changed
nothing (row B9), and the balance's offsets had not been measured class by class (row B11).
This run took the fixes for both to a signed-off layout. It settled the balance and brought
the tiles' and the top's mean arrivals closer, but sign-off's clock skew rose to 53.0 ps
against the target of 50 ps, so it was not kept: the flow went back to release 1.2's balance
and the layout of release 1.2 stands.

Changes (commit 966737e)
------------------------

- Flat timing reports the top's registers by class and reads the top's wires from the open
  extractor (runs/flat_timing_04.rst). On release 1.2's layout the flow's timing then agreed
  with flat timing class by class within 1.1 ps, so one offset serves every class, and the
  top's registers sat 1.2 ps early at the slow corner and 3.5 ps early (early means) at the
  fast one: the offsets went from -30.5 and -10.2 ps to -29.3 and -6.7 ps.
- In rounds 3 and 4 of run top-17, 8 groups took back in round 4 the stage that round 3 had
  given or taken; their errors moved by 18.1 to 21.4 ps (mean 19.8) at the slow corner and
  9.0 to 10.4 ps (mean 9.9) at the fast one, where the choice assumed 17 and 9 ps, and 20 of
  the 22 changes of those rounds only moved an error to the other side of its target, 10 of
  them for a predicted gain under 3 ps. On the routed layout a stage therefore counted 20 and
  10 ps, a group changed only for a gain of 3 ps or more, and the ECO ran rounds until one
  changed nothing, at most six.
- The flat hold rounds of the ECO read the top's wires from the open extractor too, and the
  routed report timed each corner in a session of its own on that extractor's parasitics
  (flow/top/report_routed.tcl).

The layout was built with ``make top-gds THREADS=4`` in the project's build folder, and the
same commit was signed off from a clean clone (``make signoff THREADS=4 SIGNOFF_FLAGS="-j 4
--record"``, build folder linked to an empty one): ``SIGNOFF PASS lidar_tile: 26 passed``,
``SIGNOFF OPEN lidar_top (not signed off): 27 passed; open: mutants`` (``lock`` is not
applicable in a clone without the specification's lock). All 16 steps of ``make signoff``
passed, in 113 minutes, flat timing among them with the same figures as in the build folder.

The balance settled::

    round 1: 8 groups changed, 0 stages added
    round 2: 37 groups changed, 36 stages added
    round 3: 7 groups changed, 5 stages added
    round 4: 1 groups changed, 0 stages added
    round 5: 0 groups changed, 0 stages added
    settled in round 5

against 9, 36, 12 and 10 groups in the four rounds of run top-17.

.. list-table:: Run top-19 against run top-17 (release 1.2)
   :header-rows: 1

   * - figure
     - run top-17 (release 1.2)
     - run top-19 (not kept)
   * - sign-off setup, slow / hold, fast / hold, slow
     - +30.3 / +3.0 / +14.3 ps
     - +28.1 / +2.9 / +12.5 ps
   * - sign-off clock latency / skew
     - 384.0 / 47.9 ps
     - 380.4 / 53.0 ps (skew over its 50 ps target)
   * - standard-cell area / placed cells
     - 4,133.0 um2 / 31,853
     - 4,134.1 um2 / 31,884
   * - hold buffers (tile column inputs / scan / control to core / other)
     - 1,638 (1,043 / 422 / 0 / 173)
     - 1,665 (929 / 528 / 0 / 208)
   * - flat mean late arrivals, tiles against top, slow (open extractor)
     - 407.5 / 406.3 ps (1.2 apart)
     - 408.4 / 409.5 ps (1.1 apart)
   * - the same, fast
     - 267.6 / 263.6 ps (4.0 apart)
     - 268.1 / 266.0 ps (2.1 apart)
   * - flat hold, func and shift FF / flat setup, func SS
     - +3.0 / +19.0 ps
     - +3.9 / +19.0 ps
   * - top standard-cell power, full load / whole design
     - 12.15 / 88.63 mW
     - 12.18 / 88.66 mW
   * - idle / one tile, of full load; drop at 1.25 times full load, VDD / VSS
     - 6.25% / 18.30%; 1.291% / 1.338%
     - 6.23% / 18.28%; 1.289% / 1.365%

The flat figures of run top-17 are those of the same layout under the open extractor
(runs/flat_timing_04.rst); the release's record gives 3.9 and 0.5 ps apart under the layout
tool's extraction. Power comes from ``make power-reports`` on the layout in the project's
build folder.

Why the skew rose
-----------------

Sign-off's clock skew is the spread of the top's register arrivals, worst at the fast corner
here: from 223.0 ps at the east readout half node (``g_half[1]``) to 276.0 ps at the readout
tile node of tile 0, 53.0 ps (46.9 ps at the slow corner). The two-corner choice cannot
bring in either end:

- The half node sits on the spine's chain of cells, which slows from the fast corner to the
  slow one more than the tiles do. Before round 2 it was 6.4 ps early at the slow corner and
  29.6 ps early at the fast one; the stage it gained leaves it early at the fast corner, and
  a second would make it late at the slow one.
- The latest group stood 35.3 ps late at the slow corner through the last three rounds
  (441.4 ps against 406.1) and did not change. A late group with no stage of its own ahead
  of its head can only move up its tree, which the ECO does not do on the routed layout.

With the later offsets the classes moved apart at the fast corner (flat timing): slices
from 268.0 to 268.9 ps, the east spine from 259.2 to 263.8 ps and the control clock from
257.9 to 252.8 ps.

Trial top-19b: the settled ECO with release 1.2's offsets
---------------------------------------------------------

To tell the two changes apart, the same flow ran once more with the offsets of release 1.2
(-30.5 and -10.2 ps) and everything else as in run top-19, in the clean clone's build
folder (``make top-gds THREADS=4``), and was judged by sign-off's timing alone
(``signoff run signoff/lidar_top.toml --only clocks,slack -j 4`` into a scratch folder). The ECO settled in round 5 (9, 30, 5, 1 and 0 groups
changed), the routed groups spread from 393.2 to 427.9 ps at the slow corner (392.2 to 435.3
in run top-17), and the top had 1,142 hold buffers (540 on tile column inputs, 449 on scan
shift paths, 153 others) in 31,373 cells. Both checks passed (``clocks`` 13 of 13 items,
``slack`` 36 of 36), with clock skew 47.9 ps, latency 376.7 ps and setup +30.3 ps at the
slow corner. But the worst hold at the fast corner was +0.8 ps, on a column input into tile 1
(``col_fine[330]``), against the target of +2 ps: the ECO's final timing read the same
0.7 ps and, at its margin of zero, let it pass. The hold rounds had left every endpoint at
3.09 ps or more (ECO timing); the first flat round then padded 62 pins and routed those nets
again, and after it the ECO's timing read 0.73 ps at the fast corner in the functional mode.
It was not kept either: the final hold check after the flat rounds needs the ECO's margin,
not zero, before this balance can be taken.

Standing
--------

- Not kept. The flow's balance is release 1.2's again (four rounds, stages of 17 and 9 ps,
  offsets -30.5 and -10.2 ps, the flat hold rounds on the layout tool's extraction), and
  rebuilt from the commit after this record it gives the layout of release 1.2 again: the
  same routed DEF byte for byte, 1,638 hold buffers, and the ECO's report ends with ``not
  settled after 4 rounds``. Kept from this run: the ECO's report now says
  whether the balance settled (``not settled after 4 rounds`` for release 1.2), flat timing
  by class on the open extractor, and the routed report of one corner a session.
- The measured stage and the gain margin settle the ECO, and they stay the fix for row B9
  once the ends of the spread are handled: a late group without a stage of its own needs its
  head moved up its tree on the routed layout, and the spine's half nodes a stage whose delay
  slows between the corners as the trunk does.
