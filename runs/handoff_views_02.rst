Hand-off views in both modes at three corners
=============================================

The first comparison of the hand-off views held only the functional models to the layouts,
at the slow and fast corners. We extended it to the typical corner and to the ``shift``
models, and ran it on the release 1.0 layouts (commit 8975963) on 4 threads::

    make THREADS=4 handoff-figures        # runs make handoff and make handoff-ports first
    make THREADS=4 handoff-ports-fails
    make handoff-figures-fails

Every flow stage of both levels stood up to date, so the views were written afresh from the
released databases. ``make handoff-figures`` took 2 min 37 s, views and twelve comparisons
included, and ``make handoff-ports-fails`` 32 s.

What was compared
-----------------

Each level's model of each mode is timed against its routed layout at each corner, by the
same script and with the same constraints as before. The mode sets the case analysis on
``scan_en`` and ``test_mode`` in both views (0 in ``func``, 1 in ``shift``). Both modes are
timed at the core period, because the period moves slack only, never an arc. At the typical
corner both views read the platform's typical cell libraries and, at the top, the tile's
typical model and the bank's typical view, which are the libraries the typical models were
written with.

.. list-table:: Port comparison before and after
   :header-rows: 1

   * - figure
     - release 1.0 comparison
     - this run
   * - cases compared
     - 4 (functional models, slow and fast)
     - 12 (both modes, slow, typical and fast)
   * - largest gap, any port
     - 1.5 ps
     - 1.8 ps (``lidar_tile`` typical, ``scan_in``)
   * - largest gap, functional ports
     - 1.2 ps
     - 1.2 ps
   * - tolerance
     - 3.0 ps
     - 3.0 ps

Results
-------

Every case passes::

    PORTS lidar_tile slow func largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_tile slow shift largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_tile typical func largest_gap_ps 1.8 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_tile typical shift largest_gap_ps 1.8 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_tile fast func largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_tile fast shift largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top slow func largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top slow shift largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top typical func largest_gap_ps 1.3 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top typical shift largest_gap_ps 1.3 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top fast func largest_gap_ps 1.0 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top fast shift largest_gap_ps 1.0 over_tolerance 0 unmodelled 0 PASS

The largest gaps are at the scan ports, as at release. At the tile's typical corner::

    in   scan   hold     4    103.0    102.5   -1.8  scan_in[0]
    in   scan   setup    4    -28.6    -27.1    1.8  scan_in[1]

The functional port groups agree within 1.2 ps (tile) and 0.8 ps (top) at every corner. The
tile's two modes' models give the same arc at every port and corner. The top's differ at 42
arcs at each corner: setup at the 40 ``scan_in`` ports, timed in ``shift`` only, and setup
at ``rst_core_n`` and ``rst_ctrl_n``, 1.6 to 4.7 ps longer in ``shift``. In ``shift`` the
layout's ``scan_in`` setup matches the model (425.3 / 425.4 ps at the slow corner), and only
the reset hold stays one-sided, since both modes declare it false::

    PORTS one-sided: reset hold timed in the layout only, 2 ports (rst_core_n rst_ctrl_n)

The figures of the integration notes now come from ``make handoff-figures`` on these
models. The top's slow figures moved from those read by hand on the layout before the tile
clock balance (minimum period 710.6 to 702.8 ps, widest hold 363.4 to 369.8 ps).

Both bad cases still fail. The model with the shifted grant arc fails on that port, and the
figures script fails on a model without a minimum period::

    PORTS gap: col_grant[3] clock-to-output late layout 400.9 model 412.4 gap 11.4 ps
    PORTS lidar_tile slow func largest_gap_ps 11.4 over_tolerance 1 unmodelled 0 FAIL
    FIGURES error: .../tests/cases/liberty_no_period.lib: clock pin has no minimum_period group

What was not checked
--------------------

- The top's models of both modes are written with the tile's functional models in place of
  the tiles, and its layout is timed with the same models. The top's ``shift`` comparison
  therefore checks the top's own model, not the tile in shift. The tile's comparison covers
  that, since its two modes' models are equal and each matches its layout.
- The comparison runs one clock at the core period. The shift clock's period, the control
  clock's every second edge and the reset exceptions of the modes' files are outside it,
  and the models' minimum period and insertion are not compared with the layouts.
- The typical corner rests on the bank's typical-only view, which no port arc passes. The
  three corners' SPEF files still hold the same wires.
- ``make handoff-gds-fails`` was not run again, as the GDS is written as at release.
