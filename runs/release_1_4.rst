Release 1.4
===========

Release 1.4 is commit 585f7a9: release 1.3 with the fast-corner margin of the top's hold
ECO raised from 3 to 5 ps, and the hold gap check held to its own 3 ps limit (run top-21,
runs/top_21_hold_margin.rst; review finding R1). The tile, its RTL, scripts, layout and
views are those of release 1.0. We cloned the commit into an empty folder beside the
project's checkout, linked ``build/`` to an empty folder outside it, and ran::

    make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"
    signoff run signoff/lidar_tile.toml --release -j 4 --out build/signoff-release-tile
    signoff run signoff/lidar_top.toml --release -j 8 --out build/signoff-release-top

``make signoff`` rebuilt both levels from the RTL and passed all 16 of its steps in 80
minutes, with a clean-clone CI trial of the same commit on the machine for its first 34.
It gave every figure of run top-21 again (sign-off setup and hold, latency, skew, hold
buffers by class, flat timing). Its sign-off figures are in
runs/signoff.csv. The verdicts::

    SIGNOFF PASS lidar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lidar_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lidar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults     (--release)
    SIGNOFF FAIL lidar_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults     (--release)

The release run of the top caught 25 of 30 mutants again, with the same five survivors
(9, 13, 16, 17 and 26) as the earlier draws.

The tile is signed off, at the release bars too. The top is not: its one open item is still
the mutants check (25 of 30, 26 needed), whose row in signoff/pending starts with ``tool:``
and is unchanged (runs/top_mutants_attempts.rst). Every other check of the top passes, the
cell-area goal of 4,350 um2 included.

.. list-table:: Release figures of the top (release 1.3 in brackets); the tile's are those of release 1.3
   :header-rows: 1

   * - figure
     - ``lidar_top``
   * - setup, slow / hold, fast / hold, slow
     - +30.3 / +5.0 / +14.3 ps (+30.3 / +2.8 / +14.3)
   * - standard-cell area / placed cells
     - 4,177.2 um2 / 32,464 (4,137.3 / 31,916)
   * - hold buffers (tile column inputs / scan / control to core / other)
     - 2,273 (1,559 / 532 / 0 / 182) (1,725: 1,111 / 449 / 0 / 165)
   * - clock ECO
     - settled in round 5 (the same)
   * - clock latency / skew / port skew
     - 376.7 / 47.9 / 14.2 ps (the same); the control clock's registers at 368.0 ps
   * - flat mean late arrivals, tiles against top, slow / fast (open extractor)
     - 407.5 / 405.2, 267.6 / 262.9 ps (the same)
   * - flat hold, func and shift FF / flat setup, func SS
     - +5.0 / +19.0 ps (+4.1 / +19.0)
   * - static drop at sign-off
     - 0.68% (0.68%)
   * - drop at 1.25 times full-load power, VDD / VSS, tile and top together
     - 1.291% / 1.338% (the same) (estimate)
   * - power at full load, standard cells, typical corner
     - top 12.16 mW (12.13), whole design 88.63 mW (88.61); banks 124.69 mW (estimate)
   * - idle / one tile, of full-load standard-cell power
     - 6.23% / 18.29% (6.23% / 18.28%)
   * - gated flops / SLVT cells
     - 97.6% / 12.0% (8.4% with the tiles) (97.6% / 12.2%)

Own checks at the release commit, from the same run::

    HOLD GAP endpoints 50 largest_ps +0.00 smallest_ps +0.00 mean_ps +0.00 margin_ps 3.0 PASS
    HOLD GAP endpoints 50 largest_ps +0.00 smallest_ps +0.00 mean_ps +0.00 margin_ps 3.0 PASS
    FLAT func SS arrival tile_early_mean_ps 346.2 tile_late_mean_ps 407.5 top_early_mean_ps 346.7 top_late_mean_ps 405.2
    FLAT func SS setup_wns_ps 19.0 hold_wns_ps 14.3 PASS
    FLAT func FF arrival tile_early_mean_ps 230.7 tile_late_mean_ps 267.6 top_early_mean_ps 226.6 top_late_mean_ps 262.9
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
    PORTS lidar_top typical func largest_gap_ps 1.1 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top fast func largest_gap_ps 0.8 over_tolerance 0 unmodelled 0 PASS

The hold gap check now reads its 3 ps limit from ``HOLD_GAP_LIMIT_PS``, not from the ECO's
margin, so the check did not loosen when the margin rose. Every port of both levels agrees
with its layout within 1.8 ps in both modes at the slow, typical and fast corners, the
top's within 1.5 ps. The model figures of the integration notes come from ``make
handoff-figures`` in this run; of the top's, the widest input hold moved to ``ro_ready``
(314.8 ps at the slow corner, 322.3 ps before), since the ECO's larger margin padded the
port paths that set it.

What the larger margin cost and gained
--------------------------------------

Sign-off's hold at the fast corner rose from +2.8 to +5.0 ps in both modes, 3 ps above its
target, so a pick of the port budgets' reference register 2.9 ps earlier, as measured in
run top-20, would still leave +2.1 ps. The price is 548 hold buffers (2,273, against 3,000
allowed), 39.9 um2 of cell area (4,177.2 um2 against the goal of 4,350) and 0.03 mW at
full load (top 12.16 mW). Setup, latency, skew and the flat means did not move.

Targets of this release that are not met
----------------------------------------

Each stands in signoff/pending under a key of its own, with its figure, cause and attempts:

- Clock latency 376.7 ps against 360 ps, the core clock's; the control clock's registers
  come at 368.0 ps. The tiles' registers follow their clock pins by the tile's own
  insertion, and the top's must meet them.
- Full-load standard-cell power: top 12.16 mW against 11.5 mW, whole design 88.63 mW
  against 88.0 mW. Of the top's remaining power, the registers' own clock pins, the banks'
  clock pins behind their gates and the repair buffers on the banks' write-mask and data
  pins follow the frozen RTL.

Review finding R2 stays open: the port budgets' reference register is picked by its mean
arrival and used by its early arrival, and the register that the hand-off SDC files name
is not sign-off's pick (integration notes, section Clocks; design review, row R2).

Not run at the release: any physical check of the merged GDS with the real bank memory,
which the kit does not have.
