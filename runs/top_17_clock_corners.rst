Run top-17: the spine on the trunk and the balance at both corners
===================================================================

The fourth attempt at the top's power and at the balance of the tiles' and the top's mean
arrivals. It keeps the tree of run top-15 for power (roots sized by load, ``BUFx2`` group
stages, leaves of up to 40 registers), which run top-15 lost on skew, and removes the cause of
that skew: the spine's gates now take the clock from the trunk, and the clock ECO times both
corners. It met the balance at both corners, drew 0.80 mW less at the top than release 1.1
and kept skew under its target. It is the layout of release 1.2 (runs/release_1_2.rst).

Diagnosis
---------

We timed every group of the top's registers (the registers behind one gate) on the routed
layouts of runs top-13 and top-15, one corner a session, on the open extractor's parasitics,
and compared each group's fast-corner mean with its slow-corner mean scaled by the top's own
ratio. The groups split into two families::

    run top-13   u_readout_control.g_entry[14]  s=420.2 f=207.3  fast -22.8 ps  12 BUFx4f ahead
    run top-13   u_frame_control gate           s=427.7 f=214.2  fast -20.0 ps  12 BUFx4f ahead
    run top-13   clock_ungated_4 (slice 4)      s=413.0 f=246.2  fast +20.1 ps  0 ahead
    run top-15   g_tile[0] readout tile node    s=430.2 f=250.8  fast +16.4 ps  3 ahead

The spine's gates hung on one tap on the root net, beside the clock pin, and waited for the
tiles behind a common chain of 12 delay stages. Cells slow from the fast corner to the slow one
more than the trunk's wires do, so with the balance at the slow corner those groups came 20 to
23 ps early at the fast corner, and the slices' groups, behind the trunk's wires, up to 20 ps
late. The readout chain runs between the tile nodes (slices) and the readout control (spine),
so sign-off's path skew saw both ends: 44.2 ps in run top-13, and 59.1 ps in run top-15, whose
tree moved a tile node further.

Changes
-------

- Two spine taps, one on each repeater net beside its repeater, take the spine's gates by
  their position west or east of the centre (``flow/top/clock_trunk.tcl``). The spine's paths
  then share the trunk with the tiles up to the repeaters, and its gates need up to 7 stages
  (4 for the register bus) where they needed 12.
- The clock ECO on the routed layout times both corners in one session, late at the slow
  corner and early at the fast one, and gives each group the count of stages that leaves its
  worse corner's error least (``flow/top/clock_groups.tcl``, ``CLOCK_ECO_CORNER = both``).
  After the tree the balance stays at the slow corner.
- The targets take an offset at each corner, measured on run top-13: -30.5 ps at the slow
  corner and -10.2 ps at the fast one (design plan, section Clock trunk).
- The tree of run top-15 (``55 ps`` slew aim, roots sized by load, ``BUFx2`` group stages with
  ``BUFx4f`` common chains, leaves of up to 40 registers over 60 um).

Trials
------

.. list-table:: Trials, judged after the tree and after the clock ECO
   :header-rows: 1

   * - trial
     - change
     - result
   * - a
     - top-15's tree, balance at both corners after the tree
     - did not settle: 22 groups still changed in the sixth round; the estimate read the
       spine's groups up to 60 ps apart between the two corners' errors (``44.0/-16.3``), and
       moves up the spine's long nets overshot by up to 85 ps; groups 373 to 467 ps (slow)
   * - b
     - as a, spine taps on the repeater nets
     - did not settle either (14 groups in the sixth round); 371 to 476 ps
   * - c (kept)
     - as b, slow corner after the tree, both corners in the clock ECO
     - after the ECO, registers spread 40.4 ps (slow) and 39.8 ps (fast)
   * - d
     - as c, slow corner in the clock ECO too
     - same tree and nearly the same ECO (35 against 36 groups changed in round 2), but the
       fast-corner spread was 50.1 ps; not kept

Results
-------

Run top-17 is trial c, taken to GDS (``make top-gds THREADS=4``), then ``make power-reports
power-clock-cells``, ``make flat-timing``, ``make top-clock-classes`` and ``make top-signoff``
in a scratch build. Flat timing::

    FLAT func SS arrival tile_late_mean_ps 400.3 top_late_mean_ps 404.2
    FLAT func SS setup_wns_ps 19.0 hold_wns_ps 12.5 PASS
    FLAT func FF arrival tile_late_mean_ps 260.7 top_late_mean_ps 260.2
    FLAT func FF setup_wns_ps 165.9 hold_wns_ps 4.0 PASS
    FLAT shift FF setup_wns_ps 5324.4 hold_wns_ps 4.0 PASS

.. list-table:: Run top-17 against run top-13 (release 1.1)
   :header-rows: 1

   * - figure
     - run top-13
     - run top-17
   * - flat mean late arrivals, tiles against top, slow / fast
     - 399.3 / 410.4, 259.9 / 259.2 ps (11.1 and 0.7 apart)
     - 400.3 / 404.2, 260.7 / 260.2 ps (3.9 and 0.5 apart)
   * - top standard-cell power, full load (typical)
     - 12.95 mW
     - 12.15 mW
   * - whole design, full load
     - 89.42 mW
     - 88.63 mW
   * - top clock cells
     - 4.48 mW, 742 cells
     - 3.65 mW, 663 cells
   * - idle / one tile, of full load
     - 6.65% / 18.66%
     - 6.25% / 18.30%
   * - hold buffers (tile column inputs / scan / control to core / other)
     - 364 (36 / 95 / 0 / 233)
     - 1,638 (1,043 / 422 / 0 / 173)
   * - register arrivals, flow, slow: mean, spread / fast: mean, spread
     - 380.7, 42.6 / 241.7, 40.0 ps
     - 375.6, 40.4 / 242.5, 39.8 ps
   * - sign-off setup, slow / hold, fast
     - +19.6 / +3.2 ps
     - +30.3 / +3.0 ps
   * - sign-off latency / skew / port skew
     - 381.8 / 44.2 / 21.0 ps
     - 384.0 / 47.9 / 14.8 ps
   * - standard-cell area / placed cells
     - 4,063.6 um2 / 30,751
     - 4,133.0 um2 / 31,853
   * - flat: setup func SS / hold FF / hold func SS
     - +19.0 / +4.0 / +2.5 ps
     - +19.0 / +4.0 / +12.5 ps
   * - drop at 1.25 times full load, VDD / VSS
     - 1.304% / 1.366%
     - 1.291% / 1.338%

The scratch sign-off gave ``SIGNOFF FAIL lidar_top: 27 passed; failed: levels, record; open:
mutants``. Both failures belong to the scratch build, which held no sign-off run of the tile:
``levels`` wants one, and without it the top's power figure lacked the tiles' share (131.0 mW
against the 156.6 mW recorded), which ``record`` reported. The clean clone of release 1.2 runs
the tile first and gave 156.1 mW (runs/release_1_2.rst).

What got worse
--------------

- The hold buffers on the tile column inputs rose from 36 to 1,043. Those inputs count from
  the mean arrival at the top's registers, which now sits 5 ps earlier at the slow corner
  against the tiles' registers, so the column paths into the tiles lost that much hold. The
  count is within the 3,000 of the target, and the buffers draw 0.073 mW in all at full load
  (1,693 of them in trial d, summed by instance in the full-load power session).
- The latency figure is the control clock's (384.0 ps); the core clock's registers come at
  377.4 ps against 381.8. The control clock's gate now hangs on the east spine chain
  (4 chain stages and 2 ECO stages), 5.5 ps later than the slices' registers at the slow
  corner.
- The tile pins spread 6.4 ps at the slow corner against 4.2: the west quarter's output is
  8 ps later than the east one's (161.5 against 153.4 ps), although both repeater nets carry
  the same loads. Sign-off's skew rose from 44.2 to 47.9 ps, within its 50 ps.
- In the last round of the clock ECO 10 groups still changed (5 stages added, 5 dropped); the
  layout after it is the one signed off.

Classes
-------

``make top-clock-classes`` times the registers by the tap that clocks them. The spine's
registers all came on the east chain but the west half node's (79): the east tap's gates all
moved up its common chain in the balance, and the tap buffer, left without loads, went. Late
mean arrivals and the worst path from each class::

    slow: slice 406.6, spine east 407.0, spine west 404.4, control 412.1 ps
    fast: slice 268.8, spine east 259.2, spine west 258.4, control 257.9 ps
    hold, fast: spine west to spine east +11.6, spine east to spine west +10.5, control to spine east +12.6,
                spine east to tile +40.8, tile to spine east +27.9, slice to tile +63.7, tile to slice +32.7 ps
    setup, slow: spine east to spine east +30.7, spine east to slice +69.8, spine east to tile +117.3 ps

The spine is still about 10 ps early against the slices at the fast corner (20 to 23 ps with
the tap on the root net), which the two-corner ECO cannot move further with stages of 17 ps
(slow) and 9 ps (fast).

Not checked
-----------

The offsets were re-measured on this layout only as a whole: -31.6 ps (slow) and -10.6 ps
(fast) against the -30.5 and -10.2 ps used, from flat timing's means and the flow's timing of
the same layout. Offsets by class (slices, spine halves, control) were not measured, since flat
timing reports only the tiles' and the top's means.
