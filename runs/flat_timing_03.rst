Flat timing 03: the top with its tiles balanced
===============================================

This run times the routed top of run top-11 (after its hold ECO) with the tile's netlist and
parasitics from the tile's whole sign-off run on the same commit, on 2 threads, by the
committed script, which now also reports the mean clock arrivals and the hold across the tile
boundary::

    make flat-timing

Every mode and corner passes::

    FLAT func SS setup_wns_ps 10.2 hold_wns_ps 19.0 PASS
    FLAT func FF setup_wns_ps 157.3 hold_wns_ps 1.9 PASS
    FLAT shift SS setup_wns_ps 4677.5 hold_wns_ps 19.0 PASS
    FLAT shift FF setup_wns_ps 5349.0 hold_wns_ps 1.0 PASS

The tiles' registers and the top's now see the clock at the same mean time, and hold between
registers across the tile boundary is met in both directions::

    FLAT func SS arrival tile_early_mean_ps 397.3 tile_late_mean_ps 467.5 top_early_mean_ps 397.2 top_late_mean_ps 468.5
    FLAT func SS boundary_hold tile_to_top_ps 55.4 top_to_tile_ps 70.5
    FLAT func FF arrival tile_early_mean_ps 238.7 tile_late_mean_ps 277.3 top_early_mean_ps 241.6 top_late_mean_ps 282.6
    FLAT func FF boundary_hold tile_to_top_ps 28.5 top_to_tile_ps 22.5

The check still fails on a bad input: with a clock 10% faster than the specification's
(``make flat-timing-fails``), the functional mode at the slow corner reads setup -61.2 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run 02 (top-09 layout)
     - run 03 (top-11 layout)
   * - worst hold, func FF
     - -7.2 ps
     - +1.9 ps
   * - worst hold, shift FF
     - -7.1 ps
     - +1.0 ps
   * - worst setup, func SS
     - +3.4 ps
     - +10.2 ps
   * - mean late arrival FF, tiles / top
     - 259.0 / 279.4 ps (probe)
     - 277.3 / 282.6 ps
   * - mean late arrival SS, tiles / top
     - 430.1 / 463.4 ps (probe)
     - 467.5 / 468.5 ps

The change behind it is in the design plan, section Tile clock balance and hold margins. The
hold margin left at the fast corner is small (+1.0 ps in shift mode), because the ECO aims at
3 ps in the top's own timing, where the tiles are timing views.
