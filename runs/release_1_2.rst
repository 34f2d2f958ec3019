Release 1.2
===========

Release 1.2 is commit d66a816: the top of release 1.1 with the spine's clock taps on the
trunk's repeater nets, the clock ECO balancing both corners at once and the tree of run
top-15 for power (runs/top_17_clock_corners.rst). The tile, its RTL, scripts, layout and
views are those of release 1.0. We cloned the commit into an empty folder, linked ``build/``
to an empty folder outside the checkout, and ran::

    make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"
    signoff run signoff/lidar_tile.toml --release -j 4 --out build/signoff-release-tile
    signoff run signoff/lidar_top.toml --release -j 8 --out build/signoff-release-top

``make signoff`` rebuilt both levels from the RTL and passed all 16 of its steps in 105
minutes, with a CI trial sharing the machine. It gave the layout of run top-17 again, figure for
figure. Its sign-off figures are in runs/signoff.csv. The verdicts::

    SIGNOFF PASS lidar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lidar_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lidar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults     (--release)
    SIGNOFF FAIL lidar_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults     (--release)

The tile is signed off, at the release bars too. The top is not: its one open item is still
the mutants check (25 of 30, 26 needed), whose row in signoff/pending starts with ``tool:``
and is unchanged (runs/top_mutants_attempts.rst). Every other check of the top passes, the
cell-area goal of 4,350 um2 included.

.. list-table:: Release figures of the top (release 1.1 in brackets); the tile's are those of release 1.1
   :header-rows: 1

   * - figure
     - ``lidar_top``
   * - setup, slow / hold, fast / hold, slow
     - +30.3 / +3.0 / +14.3 ps (+19.6 / +3.2 / +5.7)
   * - standard-cell area / placed cells
     - 4,133.0 um2 / 31,853 (4,063.6 / 30,751)
   * - hold buffers (tile column inputs / scan / control to core / other)
     - 1,638 (1,043 / 422 / 0 / 173) (364)
   * - clock latency / skew / port skew
     - 384.0 / 47.9 / 14.8 ps (381.8 / 44.2 / 21.0); the core clock's registers at 377.4 ps
   * - flat mean late arrivals, tiles against top, slow / fast
     - 400.3 / 404.2, 260.7 / 260.2 ps (399.3 / 410.4, 259.9 / 259.2)
   * - static drop at sign-off
     - 0.68% (0.74%)
   * - drop at 1.25 times full-load power, VDD / VSS, tile and top together
     - 1.291% / 1.338% (1.304% / 1.366%) (estimate)
   * - power at full load, standard cells, typical corner
     - top 12.15 mW (12.95), whole design 88.63 mW (89.42); banks 124.69 mW (estimate)
   * - idle / one tile, of full-load standard-cell power
     - 6.25% / 18.30% (6.65% / 18.66%)
   * - gated flops / SLVT cells
     - 97.6% / 12.2% (8.4% with the tiles) (97.6% / 15.3%)

Own checks at the release commit, from the same run::

    HOLD GAP endpoints 50 largest_ps +0.00 smallest_ps +0.00 mean_ps +0.00 margin_ps 3.0 PASS
    HOLD GAP endpoints 50 largest_ps +0.00 smallest_ps +0.00 mean_ps +0.00 margin_ps 3.0 PASS
    FLAT func SS arrival tile_early_mean_ps 339.6 tile_late_mean_ps 400.3 top_early_mean_ps 345.8 top_late_mean_ps 404.2
    FLAT func SS setup_wns_ps 19.0 hold_wns_ps 12.5 PASS
    FLAT func FF arrival tile_early_mean_ps 224.3 tile_late_mean_ps 260.7 top_early_mean_ps 224.1 top_late_mean_ps 260.2
    FLAT func FF setup_wns_ps 165.9 hold_wns_ps 4.0 PASS
    FLAT shift SS setup_wns_ps 4657.1 hold_wns_ps 13.8 PASS
    FLAT shift FF setup_wns_ps 5324.4 hold_wns_ps 4.0 PASS
    PASS one_tile 18.30% of full-load standard-cell power, limit 30.0%
    PASS idle 6.25% of full-load standard-cell power, limit 15.0%
    PASS VDD drop 1.291% at 1.25 times full-load power, limit 3.0%
    PASS VSS drop 1.338% at 1.25 times full-load power, limit 3.0%
    SCAN SHIFT PASS: 40 chains
    SHARES PASS: lidar_top
    top-equivalence: EQUIVALENT, exit 0, 10529 compare points
    PORTS lidar_top slow func largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top typical func largest_gap_ps 1.2 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top fast func largest_gap_ps 0.8 over_tolerance 0 unmodelled 0 PASS

Every port of both levels agrees with its layout within 1.8 ps in both modes at the slow,
typical and fast corners, the top's within 1.5 ps. The flat means meet the 5 ps of the
balance target at both corners, which release 1.1 missed at the slow corner.

Targets of this release that are not met
----------------------------------------

Each stands in signoff/pending under a key of its own, with its figure, cause and attempts:

- Clock latency 384.0 ps against 360 ps, the control clock's; the core clock's registers
  come at 377.4 ps. The tiles' registers follow their clock pins by the tile's own
  insertion, and the top's must meet them.
- Full-load standard-cell power: top 12.15 mW against 11.5 mW, whole design 88.63 mW
  against 88.0 mW, after four attempts. Of the top's remaining power, the registers' own
  clock pins, the banks' clock pins behind their gates and the repair buffers on the
  banks' write-mask and data pins follow the frozen RTL.

Later commits change only documents, records, the comments of the trunk script and a clock
class report (``make top-clock-classes``) that no stage reads; none changes a command of
the flow.

Not run at the release: any physical check of the merged GDS with the real bank memory,
which the kit does not have.
