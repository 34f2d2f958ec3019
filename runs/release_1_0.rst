Release 1.0
===========

Release 1.0 is commit 8975963. We cloned it into an empty folder, linked ``build/`` to an
empty folder outside the checkout, and ran::

    make signoff THREADS=4 SIGNOFF_FLAGS="-j 8 --record"
    signoff run signoff/lidar_tile.toml --release -j 4 --out build/signoff-release-tile
    signoff run signoff/lidar_top.toml --release -j 6 --out build/signoff-release-top

``make signoff`` rebuilt both levels from the RTL and passed every one of its steps in 71
minutes. Its sign-off figures are in runs/signoff.csv::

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
    signoff: handoff-ports passed
    signoff: handoff-ports-fails passed
    signoff: handoff-gds-fails passed

The verdicts::

    SIGNOFF PASS lidar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lidar_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lidar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults     (--release)
    SIGNOFF FAIL lidar_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults     (--release)

The tile is signed off, at the release bars too. The top is not. Its one open item is the
mutants check (25 of 30, 26 needed), which fails at the release bars because nothing may be
open there::

    FAIL  mutants      1 of 2 items passed, 2787 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The five survivors, their cause and the three attempts are in Top mutants: three attempts.

.. list-table:: Release figures
   :header-rows: 1

   * - figure
     - ``lidar_tile``
     - ``lidar_top``
   * - setup, slow / hold, fast
     - +17.4 / +7.2 ps
     - +15.8 / +2.1 ps
   * - static drop at sign-off
     - 0.208%
     - 0.65%
   * - drop at 1.25 times full-load power, VDD / VSS
     - 0.395% / 0.394%
     - 0.976% / 0.888%, sum with the tile 1.371% / 1.282% (estimate)
   * - clock latency / skew
     - 197 / 9 ps
     - 450 / 88 ps
   * - coverage, lines / branches (own bench)
     - 99.3% / 97.1%
     - 99.2% / 96.7%
   * - mutants, all / control
     - 26 of 30 / 20 of 20 (29 of 30 with the tile bench)
     - 25 of 30 / 15 of 20
   * - placed cells
     - 20,044
     - 37,197
   * - power at full load, standard cells
     - 9.41 to 9.63 mW a tile
     - 88.97 mW with the tiles; banks 124.69 mW (estimate)
   * - idle / one tile, of full-load standard-cell power
     -
     - 6.23% / 18.32%

Own checks at the release commit, from the same run::

    HOLD GAP endpoints 50 largest_ps +1.23 smallest_ps +1.09 mean_ps +1.16 margin_ps 3.0 PASS
    HOLD GAP endpoints 50 largest_ps +1.30 smallest_ps +1.16 mean_ps +1.23 margin_ps 3.0 PASS
    FLAT func SS setup_wns_ps 10.2 hold_wns_ps 19.0 PASS
    FLAT func FF setup_wns_ps 157.3 hold_wns_ps 1.9 PASS
    FLAT shift SS setup_wns_ps 4677.5 hold_wns_ps 19.0 PASS
    FLAT shift FF setup_wns_ps 5349.0 hold_wns_ps 1.0 PASS
    PASS one_tile 18.32% of full-load standard-cell power, limit 30.0%
    PASS idle 6.23% of full-load standard-cell power, limit 15.0%
    PASS VDD drop 1.371% at 1.25 times full-load power, limit 3.0%
    PASS VSS drop 1.282% at 1.25 times full-load power, limit 3.0%
    PORTS lidar_top slow largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top fast largest_gap_ps 1.0 over_tolerance 0 unmodelled 0 PASS

The layout is that of run top-11: the release rebuilt it with the same figures, as did two
other builds. Later commits add records and documents, complete the interface
specification's outcomes for simultaneous requests, and mend CI's column-size elaboration,
which did not read the RTL's new assertions (a CI trial of the release commit failed there
alone, 14 of 15 steps passing); none changes the RTL, a constraint or a flow script.

Not run at the release: the typical corner and the shift mode of the hand-off port
comparison, and any physical check of the merged GDS with the real bank memory, which the
kit does not have.
