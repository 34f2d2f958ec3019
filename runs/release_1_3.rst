Release 1.3
===========

Release 1.3 is commit ecd6294: the top of release 1.2 with the clock ECO that settles, the
flat hold rounds on the open extractor's parasitics and a last hold round of the top's own
timing after them (run top-20, runs/top_20_settled_eco.rst). The tile, its RTL, scripts,
layout and views are those of release 1.0. We cloned the commit into an empty folder beside
the project's checkout, linked ``build/`` to an empty folder outside it, and ran::

    make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"
    signoff run signoff/lidar_tile.toml --release -j 4 --out build/signoff-release-tile
    signoff run signoff/lidar_top.toml --release -j 8 --out build/signoff-release-top

``make signoff`` rebuilt both levels from the RTL and passed all 16 of its steps in 85
minutes. It gave the layout of run top-20 again, figure for figure. Its sign-off figures are
in runs/signoff.csv. The verdicts::

    SIGNOFF PASS lidar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lidar_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lidar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults     (--release)
    SIGNOFF FAIL lidar_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults     (--release)

The tile is signed off, at the release bars too. The top is not: its one open item is still
the mutants check (25 of 30, 26 needed), whose row in signoff/pending starts with ``tool:``
and is unchanged (runs/top_mutants_attempts.rst). Every other check of the top passes, the
cell-area goal of 4,350 um2 included.

.. list-table:: Release figures of the top (release 1.2 in brackets); the tile's are those of release 1.2
   :header-rows: 1

   * - figure
     - ``lidar_top``
   * - setup, slow / hold, fast / hold, slow
     - +30.3 / +2.8 / +14.3 ps (+30.3 / +3.0 / +14.3)
   * - standard-cell area / placed cells
     - 4,137.3 um2 / 31,916 (4,133.0 / 31,853)
   * - hold buffers (tile column inputs / scan / control to core / other)
     - 1,725 (1,111 / 449 / 0 / 165) (1,638: 1,043 / 422 / 0 / 173)
   * - clock ECO
     - settled in round 5 (not settled after 4 rounds)
   * - clock latency / skew / port skew
     - 376.7 / 47.9 / 14.2 ps (384.0 / 47.9 / 14.8); the control clock's registers at 368.0 ps
   * - flat mean late arrivals, tiles against top, slow / fast (open extractor)
     - 407.5 / 405.2, 267.6 / 262.9 ps (407.5 / 406.3, 267.6 / 263.6)
   * - flat hold, func and shift FF / flat setup, func SS
     - +4.1 / +19.0 ps (+3.0 / +19.0 on the open extractor)
   * - static drop at sign-off
     - 0.68% (0.68%)
   * - drop at 1.25 times full-load power, VDD / VSS, tile and top together
     - 1.291% / 1.338% (1.291% / 1.338%) (estimate)
   * - power at full load, standard cells, typical corner
     - top 12.13 mW (12.15), whole design 88.61 mW (88.63); banks 124.69 mW (estimate)
   * - idle / one tile, of full-load standard-cell power
     - 6.23% / 18.28% (6.25% / 18.30%)
   * - gated flops / SLVT cells
     - 97.6% / 12.2% (8.4% with the tiles) (97.6% / 12.2%)

The flat figures of release 1.2 in brackets are those of its layout on the open extractor
(runs/flat_timing_04.rst); the flat timing check has read the top's wires from that
extractor since then.

Own checks at the release commit, from the same run::

    HOLD GAP endpoints 50 largest_ps +0.00 smallest_ps +0.00 mean_ps +0.00 margin_ps 3.0 PASS
    HOLD GAP endpoints 50 largest_ps +0.00 smallest_ps +0.00 mean_ps +0.00 margin_ps 3.0 PASS
    FLAT func SS arrival tile_early_mean_ps 346.2 tile_late_mean_ps 407.5 top_early_mean_ps 346.7 top_late_mean_ps 405.2
    FLAT func SS setup_wns_ps 19.0 hold_wns_ps 14.3 PASS
    FLAT func FF arrival tile_early_mean_ps 230.7 tile_late_mean_ps 267.6 top_early_mean_ps 226.6 top_late_mean_ps 262.9
    FLAT func FF setup_wns_ps 154.6 hold_wns_ps 4.1 PASS
    FLAT shift SS setup_wns_ps 4718.1 hold_wns_ps 14.3 PASS
    FLAT shift FF setup_wns_ps 5344.5 hold_wns_ps 4.1 PASS
    PASS one_tile 18.28% of full-load standard-cell power, limit 30.0%
    PASS idle 6.23% of full-load standard-cell power, limit 15.0%
    PASS VDD drop 1.291% at 1.25 times full-load power, limit 3.0%
    PASS VSS drop 1.338% at 1.25 times full-load power, limit 3.0%
    SCAN SHIFT PASS: 40 chains
    SHARES PASS: lidar_top
    top-equivalence: EQUIVALENT, exit 0, 10529 compare points
    PORTS lidar_top slow func largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top typical func largest_gap_ps 1.1 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top fast func largest_gap_ps 0.8 over_tolerance 0 unmodelled 0 PASS

Every port of both levels agrees with its layout within 1.8 ps in both modes at the slow,
typical and fast corners, the top's within 1.5 ps. The model figures of the integration
notes come from ``make handoff-figures`` in this run.

Targets of this release that are not met
----------------------------------------

Each stands in signoff/pending under a key of its own, with its figure, cause and attempts:

- Clock latency 376.7 ps against 360 ps, the core clock's; the control clock's registers
  come at 368.0 ps. The tiles' registers follow their clock pins by the tile's own
  insertion, and the top's must meet them.
- Full-load standard-cell power: top 12.13 mW against 11.5 mW, whole design 88.61 mW
  against 88.0 mW. Of the top's remaining power, the registers' own clock pins, the banks'
  clock pins behind their gates and the repair buffers on the banks' write-mask and data
  pins follow the frozen RTL.

The hold margin at the fast corner (+2.8 ps against +2) is 0.2 ps thinner than release
1.2's. The flat means are 4.7 ps apart at the fast corner, within the 5 ps target.

The clock ECO's new stage counts, gain margin and last hold round were reviewed by one
reviewer who had no part in them, with only the requirements and the plan
(doc/design_review.rst, rows R1 to R11). Three findings are must-fix: the 1 ps between the ECO's hold target and sign-off's limit (R1) and the reference pick (R2) stay open, and the latency row (R8) was already in signoff/pending.

Not run at the release: any physical check of the merged GDS with the real bank memory,
which the kit does not have.
