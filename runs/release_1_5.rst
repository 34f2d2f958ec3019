Release 1.5
===========

Release 1.5 is commit fc8ea46: release 1.4 with hand-off views on sign-off's extraction. The
hand-off's SPEF is the open extractor's, its Liberty models and the port comparison read it,
and each mode has an SDC file at each corner, written by the open timer, that counts the port
budgets from the register that sign-off picks there (runs/handoff_views_03.rst; review finding
R2). The layouts, the flow and every flow view are those of release 1.4; the tile, its RTL,
scripts, layout and views are those of release 1.0. We cloned the commit into an empty folder
beside the project's checkout, linked ``build/`` to an empty folder outside it, and ran::

    make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"
    signoff run signoff/lidar_top.toml --release -j 8 --out build/signoff-release-top
    signoff run signoff/lidar_tile.toml --release -j 4 --out build/signoff-release-tile

``make signoff`` rebuilt both levels from the RTL and passed all 19 of its steps in 123
minutes, with a clean-clone CI trial of the same commit on the machine for its first 38 and
the top's release run (38 minutes) for its last 24; the tile's release run took 16 minutes
after it. It wrote every sign-off figure of release 1.4 again, value for value
(runs/signoff.csv is unchanged), and every own check gave release 1.4's figures but the
hand-off's. The verdicts::

    SIGNOFF PASS lidar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lidar_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lidar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults     (--release)
    SIGNOFF FAIL lidar_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults     (--release)

The release run of the top caught 25 of 30 mutants again, with the same five survivors
(9, 13, 16, 17 and 26) as the earlier draws, and its ``record`` check passed all 21
items.

The tile is signed off, at the release bars too. The top is not: its one open item is still
the mutants check (25 of 30, 26 needed), whose row in signoff/pending starts with ``tool:``
and is unchanged (runs/top_mutants_attempts.rst). Every other check of the top passes, the
cell-area goal of 4,350 um2 included.

.. list-table:: Release figures of the top, the same as release 1.4's
   :header-rows: 1

   * - figure
     - ``lidar_top``
   * - setup, slow / hold, fast / hold, slow
     - +30.3 / +5.0 / +14.3 ps
   * - standard-cell area
     - 4,177.2 um2
   * - hold buffers (tile column inputs / scan / control to core / other)
     - 2,273 (1,559 / 532 / 0 / 182)
   * - clock latency / skew / port skew
     - 376.7 / 47.9 / 14.2 ps
   * - flat mean late arrivals, tiles against top, slow / fast (open extractor)
     - 407.5 / 405.2, 267.6 / 262.9 ps
   * - flat hold, func and shift FF / flat setup, func SS
     - +5.0 / +19.0 ps
   * - static drop at sign-off
     - 0.68%
   * - drop at 1.25 times full-load power, VDD / VSS, tile and top together
     - 1.291% / 1.338% (estimate)
   * - power at full load, standard cells, typical corner
     - top 12.16 mW, whole design 88.63 mW; banks 124.69 mW (estimate)
   * - idle / one tile, of full-load standard-cell power
     - 6.23% / 18.29%

Own checks at the release commit, from the same run::

    HOLD GAP endpoints 50 largest_ps +0.00 smallest_ps +0.00 mean_ps +0.00 margin_ps 3.0 PASS
    HOLD GAP endpoints 50 largest_ps +0.00 smallest_ps +0.00 mean_ps +0.00 margin_ps 3.0 PASS
    FLAT func SS setup_wns_ps 19.0 hold_wns_ps 14.3 PASS
    FLAT func FF setup_wns_ps 154.5 hold_wns_ps 5.0 PASS
    FLAT shift SS setup_wns_ps 4718.0 hold_wns_ps 14.3 PASS
    FLAT shift FF setup_wns_ps 5344.5 hold_wns_ps 5.0 PASS
    PASS one_tile 18.29% of full-load standard-cell power, limit 30.0%
    PASS idle 6.23% of full-load standard-cell power, limit 15.0%
    PASS VDD drop 1.291% at 1.25 times full-load power, limit 3.0%
    PASS VSS drop 1.338% at 1.25 times full-load power, limit 3.0%
    SCAN SHIFT PASS: 40 chains
    SHARES PASS: lidar_top
    top-equivalence: EQUIVALENT, exit 0, 10529 compare points
    PORTS lidar_top slow func largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top typical func largest_gap_ps 1.4 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top fast func largest_gap_ps 1.4 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top fast shift largest_gap_ps 1.6 over_tolerance 0 unmodelled 0 PASS
    REFERENCES lidar_tile 0 of 6 cases differ PASS
    REFERENCES lidar_top 0 of 6 cases differ PASS

What changed in the hand-off
----------------------------

Every hand-off SDC file of both levels, in both modes at the slow, typical and fast corners,
counts every port delay from the register that sign-off picked in that run, with sign-off's
value (``make handoff-references``, run after the sign-off of both levels). Release 1.4's
files named one register a mode, picked by the layout tool at the slow corner, which was
sign-off's in none of the twelve cases. Every port of both levels agrees with its layout
within 2.0 ps in both modes at the three corners, the top's within 1.6 ps, now with both read
on the hand-off's SPEF (1.8 and 1.5 ps at release 1.4, on the layout tool's extraction). The
model figures of the integration notes come from ``make handoff-figures`` in this run. The
top's insertion now reads 285.8-394.0 ps at the slow corner and 191.9-271.3 ps at the fast
one (281.4-391.9 and 187.7-263.0 ps), since the models read the trunk as sign-off does.

The three new steps of ``make signoff`` (``handoff-references`` and the failing cases of the
reference check and of the clock-gate library copy) passed.

Targets of this release that are not met
----------------------------------------

Each stands in signoff/pending under a key of its own, with its figure, cause and attempts,
unchanged from release 1.4:

- Clock latency 376.7 ps against 360 ps, the core clock's; the control clock's registers
  come at 368.0 ps. The tiles' registers follow their clock pins by the tile's own
  insertion, and the top's must meet them.
- Full-load standard-cell power: top 12.16 mW against 11.5 mW, whole design 88.63 mW
  against 88.0 mW. Of the top's remaining power, the registers' own clock pins, the banks'
  clock pins behind their gates and the repair buffers on the banks' write-mask and data
  pins follow the frozen RTL.

Sign-off itself still picks the port budgets' reference register by its mean arrival and
counts from its early arrival, so the pick can jump between layouts by a few ps of early
arrival; the hold ECO's 5 ps margin covers that (review findings R1 and R2).

Not run at the release: any physical check of the merged GDS with the real bank memory,
which the kit does not have.
