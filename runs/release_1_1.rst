Release 1.1
===========

Release 1.1 is commit 6e12622: the top with the designed clock trunk of run top-12 and the
hold repair of run top-13 (runs/top_12_clock_trunk.rst, runs/top_13_hold_by_setup.rst). The
tile, its RTL, scripts, layout and views are those of release 1.0. We cloned the commit into
an empty folder, linked ``build/`` to an empty folder outside the checkout, and ran::

    make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"
    signoff run signoff/lidar_tile.toml --release -j 4 --out build/signoff-release-tile
    signoff run signoff/lidar_top.toml --release -j 6 --out build/signoff-release-top

``make signoff`` rebuilt both levels from the RTL and passed every one of its steps in 91
minutes, while other runs shared the machine. Its sign-off figures are in runs/signoff.csv::

    signoff: tile-signoff passed
    signoff: top-signoff passed
    signoff: top-hold-gap passed
    signoff: tile-scan-shift passed
    signoff: top-scan-shift passed
    signoff: tile-shares passed
    signoff: top-shares passed
    signoff: xcheck passed
    signoff: power-reports passed
    signoff: flat-timing passed
    signoff: tile-equivalence passed
    signoff: top-equivalence passed
    signoff: handoff-figures passed
    signoff: handoff-ports-fails passed
    signoff: handoff-figures-fails passed
    signoff: handoff-gds-fails passed

The verdicts::

    SIGNOFF PASS lidar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lidar_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lidar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults     (--release)
    SIGNOFF FAIL lidar_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults     (--release)

The tile is signed off, at the release bars too. The top is not: its one open item is still
the mutants check (25 of 30, 26 needed), whose row in signoff/pending starts with ``tool:``
and is unchanged from release 1.0 (runs/top_mutants_attempts.rst). Every other check of the
top passes, the cell-area goal of 4,350 um2 included.

.. list-table:: Release figures (release 1.0 in brackets where it changed)
   :header-rows: 1

   * - figure
     - ``lidar_tile``
     - ``lidar_top``
   * - setup, slow / hold, fast
     - +17.4 / +7.2 ps
     - +19.6 / +3.2 ps (+15.8 / +2.1)
   * - hold, slow
     -
     - +5.7 ps
   * - standard-cell area / placed cells
     - 2,867.9 um2 / 20,044
     - 4,063.6 um2 / 30,751 (4,625.8 / 37,197)
   * - hold buffers (tile column inputs / scan / control to core / other)
     - 1,577
     - 364 (36 / 95 / 0 / 233) (7,361)
   * - clock latency / skew / port skew
     - 197 / 9 ps
     - 381.8 / 44.2 / 21.0 ps (450 / 88 / 42)
   * - static drop at sign-off
     - 0.208%
     - 0.74% (0.65%)
   * - drop at 1.25 times full-load power, VDD / VSS, tile and top together
     -
     - 1.304% / 1.366% (1.371% / 1.282%) (estimate)
   * - power at full load, standard cells, typical corner
     - 9.41 to 9.63 mW a tile
     - top 12.95 mW (12.46), whole design 89.42 mW (88.97); banks 124.69 mW (estimate)
   * - idle / one tile, of full-load standard-cell power
     -
     - 6.65% / 18.66% (6.23% / 18.32%)
   * - gated flops / SLVT cells
     - 98.5% / 7.6%
     - 97.6% / 15.3% (8.9% with the tiles) (97.6% / 12.0%)

Own checks at the release commit, from the same run::

    HOLD GAP endpoints 50 largest_ps +0.00 smallest_ps +0.00 mean_ps +0.00 margin_ps 3.0 PASS
    HOLD GAP endpoints 50 largest_ps +0.00 smallest_ps +0.00 mean_ps +0.00 margin_ps 3.0 PASS
    FLAT func SS setup_wns_ps 19.0 hold_wns_ps 2.5 PASS
    FLAT func FF setup_wns_ps 147.2 hold_wns_ps 4.0 PASS
    FLAT shift SS setup_wns_ps 4690.8 hold_wns_ps 3.0 PASS
    FLAT shift FF setup_wns_ps 5350.3 hold_wns_ps 4.0 PASS
    PASS one_tile 18.66% of full-load standard-cell power, limit 30.0%
    PASS idle 6.65% of full-load standard-cell power, limit 15.0%
    PASS VDD drop 1.304% at 1.25 times full-load power, limit 3.0%
    PASS VSS drop 1.366% at 1.25 times full-load power, limit 3.0%
    SCAN SHIFT PASS: 40 chains
    SHARES PASS: lidar_top
    top-equivalence: EQUIVALENT, exit 0, 10529 compare points
    PORTS lidar_top slow func largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top typical shift largest_gap_ps 1.1 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top fast func largest_gap_ps 0.9 over_tolerance 0 unmodelled 0 PASS

The hold gap is zero because the ECO now times on the open extractor's parasitics of a DEF
of the layout, as sign-off makes them. Every port of both levels agrees with its layout
within 1.8 ps in both modes at the slow, typical and fast corners; the functional ports
within 1.22 ps.

Targets of this release that are not met
----------------------------------------

Each stands in signoff/pending under a key of its own, with its figure, cause and attempts:

- Clock latency 381.8 ps against 360 ps. The tiles' registers follow their clock pins by
  the tile's own insertion, about 195 ps in place, and three trunks could not bring the
  tile pins under 195 ps at the slow corner, where 160 ps would be needed.
- Mean register arrivals of the tiles and the top (flat timing): 0.7 ps apart at the fast
  corner, 11.1 ps at the slow one, against 5 ps. The top's tree slows 1.583 times from the
  fast corner to the slow one, the tiles' registers 1.536 times.
- Full-load standard-cell power: top 12.95 mW against 11.5 mW, whole design 89.42 mW
  against 88.0 mW. The trunk's clock network draws more than the stock tree did; run top-14
  tried smaller root buffers below the taps and saved 0.07 mW only, so it was not kept.

Not run at the release: any physical check of the merged GDS with the real bank memory,
which the kit does not have.
