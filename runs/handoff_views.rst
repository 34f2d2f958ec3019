Hand-off views of both levels
=============================

We wrote the hand-off views of both levels from the routed databases built from commit
1680283 and compared each level's functional Liberty model with its layout at the slow and
fast corners, on 2 threads::

    make THREADS=2 handoff-ports          # runs make handoff first
    make THREADS=2 handoff-ports-fails
    make handoff-gds-fails

``make handoff`` and the comparison took 2 min 3 s together. Every model agrees with its
layout within 1.5 ps at every port, against a tolerance of 3.0 ps::

    PORTS lidar_tile slow largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_tile fast largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top slow largest_gap_ps 1.5 over_tolerance 0 unmodelled 0 PASS
    PORTS lidar_top fast largest_gap_ps 1.0 over_tolerance 0 unmodelled 0 PASS

The top's GDS holds the tile's layout, merged by the flow, and each of the eight copies is
the tile's own::

    GDS lidar_tile in lidar_top: placed 8, 196782 shapes, 281630 instances of 294 cells
    GDS .../build/top/final.gds lidar_tile PASS

Both checks fail on a bad input. A model whose late clock-to-output arc at ``col_grant[3]``
was moved 10 ps later (``tests/cases/liberty_shifted_arc.txt``) fails on that port, and the
GDS check fails on the bank macro, which the kit gives no layout::

    PORTS gap: col_grant[3] clock-to-output late layout 400.9 model 412.4 gap 11.4 ps
    PORTS lidar_tile slow largest_gap_ps 11.4 over_tolerance 1 unmodelled 0 FAIL
    GDS fault: fakeregfile_128x64 has no layout in .../build/top/final.gds

How the ports are compared
--------------------------

Both views are timed by one script with the same constraints: the core clock at ``clk``,
functional case analysis, the 5% derates, a ``BUFx2_ASAP7_75t_R`` driver on every input and
4 fF on every output, and every port at zero delay from the clock edge at the pin. The
layout is timed with its wires extracted, the model as one instance in a wrapper. Setup and
hold of each input and the latest and earliest clock-to-output of each output are compared
port by port, in the port groups of each level.

The model holds the block's 5% derates in its setup and hold arcs but not in its
clock-to-output arcs. We saw this in a probe (not committed): models written with and
without the derates have equal clock-to-output tables, and a wrapper session without
derates (and without drivers) read ``col_grant[3]`` at 347.5 ps late and 333.0 ps early at
the slow corner, against 364.8 and 316.5 ps in the derated layout. The comparison therefore
derates the model's delay arcs (``-cell_delay``), as the top's own constraints do, and
leaves its check arcs alone.

Results
-------

Each row gives the worst arc of the group in the layout and in the model. The largest gap is
the model's arc less the layout's at one port of the group, which need not be the port with
the worst arc.

.. list-table:: Worst port arcs of lidar_tile in ps, layout / model, func mode
   :header-rows: 1

   * - group
     - arc
     - ports
     - slow
     - largest gap, slow
     - fast
     - largest gap, fast
   * - acquisition and reset input
     - hold
     - 2
     - 131.2 / 131.8
     - 0.7
     - 77.6 / 78.5
     - 1.0
   * - acquisition and reset input
     - setup
     - 2
     - 56.5 / 56.0
     - -0.5
     - 31.8 / 31.1
     - -0.7
   * - column input
     - hold
     - 560
     - 132.2 / 132.8
     - -1.0
     - 83.5 / 84.4
     - 1.0
   * - column input
     - setup
     - 560
     - 58.3 / 57.7
     - 1.0
     - 22.0 / 21.4
     - 0.9
   * - configuration input
     - hold
     - 24
     - 122.3 / 123.1
     - 0.8
     - 76.8 / 77.7
     - 1.0
   * - configuration input
     - setup
     - 24
     - 49.8 / 49.3
     - -0.6
     - 18.3 / 17.6
     - -0.7
   * - lane ready input
     - hold
     - 2
     - 135.5 / 136.2
     - 0.7
     - 78.4 / 79.3
     - 0.9
   * - lane ready input
     - setup
     - 2
     - 66.0 / 65.4
     - -0.5
     - 40.5 / 39.8
     - -0.7
   * - neighbor input
     - hold
     - 52
     - 131.3 / 132.1
     - 0.8
     - 77.9 / 78.8
     - 1.0
   * - neighbor input
     - setup
     - 52
     - 69.3 / 68.8
     - -0.6
     - 31.2 / 30.5
     - -0.7
   * - scan input
     - hold
     - 4
     - 137.3 / 136.9
     - -1.5
     - 83.9 / 83.7
     - -1.5
   * - scan input
     - setup
     - 4
     - -26.4 / -24.9
     - 1.5
     - -31.1 / -29.8
     - 1.4
   * - busy output
     - clock-to-output early
     - 1
     - 331.3 / 331.9
     - 0.6
     - 175.9 / 176.7
     - 0.8
   * - busy output
     - clock-to-output late
     - 1
     - 405.1 / 406.0
     - 0.9
     - 208.2 / 209.2
     - 1.0
   * - configuration output
     - clock-to-output early
     - 17
     - 319.4 / 320.0
     - 0.6
     - 170.4 / 171.1
     - 0.7
   * - configuration output
     - clock-to-output late
     - 17
     - 423.3 / 424.2
     - 1.2
     - 212.2 / 213.3
     - 1.2
   * - grant output
     - clock-to-output early
     - 16
     - 323.2 / 323.8
     - 0.6
     - 174.1 / 174.8
     - 0.8
   * - grant output
     - clock-to-output late
     - 16
     - 419.3 / 420.2
     - 1.1
     - 215.1 / 216.1
     - 1.1
   * - lane output
     - clock-to-output early
     - 32
     - 307.4 / 307.9
     - 0.6
     - 169.8 / 170.5
     - 0.8
   * - lane output
     - clock-to-output late
     - 32
     - 411.3 / 412.4
     - 1.2
     - 213.6 / 214.6
     - 1.2
   * - scan output
     - clock-to-output early
     - 4
     - 308.7 / 309.4
     - 0.6
     - 169.1 / 169.9
     - 0.8
   * - scan output
     - clock-to-output late
     - 4
     - 384.2 / 384.7
     - 0.9
     - 205.4 / 206.3
     - 1.0

.. list-table:: Worst port arcs of lidar_top in ps, layout / model, func mode
   :header-rows: 1

   * - group
     - arc
     - ports
     - slow
     - largest gap, slow
     - fast
     - largest gap, fast
   * - column input
     - hold
     - 4480
     - 326.7 / 326.6
     - -0.1
     - 211.6 / 211.7
     - 0.1
   * - column input
     - setup
     - 4480
     - -63.7 / -63.6
     - 0.2
     - -65.4 / -65.4
     - 0.1
   * - control port input
     - hold
     - 69
     - 341.1 / 341.1
     - -0.1
     - 220.7 / 220.7
     - 0.1
   * - control port input
     - setup
     - 69
     - -24.2 / -24.1
     - 0.8
     - -58.9 / -58.9
     - 0.5
   * - frame start input
     - hold
     - 1
     - 297.8 / 297.8
     - -0.0
     - 210.0 / 210.1
     - 0.1
   * - frame start input
     - setup
     - 1
     - -85.5 / -85.4
     - 0.1
     - -88.9 / -88.9
     - -0.0
   * - reset input
     - setup
     - 2
     - 34.0 / 34.1
     - 0.1
     - -21.1 / -21.1
     - -0.0
   * - scan input
     - hold
     - 40
     - 332.7 / 332.6
     - -0.8
     - 220.0 / 219.9
     - -1.0
   * - stream ready input
     - hold
     - 1
     - 363.4 / 363.4
     - -0.0
     - 224.3 / 224.4
     - 0.1
   * - stream ready input
     - setup
     - 1
     - -159.4 / -159.3
     - 0.0
     - -108.2 / -108.2
     - -0.0
   * - control phase output
     - clock-to-output early
     - 1
     - 549.6 / 548.9
     - -0.8
     - 325.4 / 325.0
     - -0.4
   * - control phase output
     - clock-to-output late
     - 1
     - 651.0 / 651.2
     - 0.2
     - 380.2 / 380.3
     - 0.1
   * - control port output
     - clock-to-output early
     - 41
     - 531.8 / 531.3
     - -0.6
     - 303.3 / 303.1
     - -0.2
   * - control port output
     - clock-to-output late
     - 41
     - 664.8 / 665.3
     - 0.5
     - 368.7 / 369.1
     - 0.4
   * - grant output
     - clock-to-output early
     - 128
     - 556.8 / 556.2
     - -0.6
     - 322.0 / 321.7
     - -0.3
   * - grant output
     - clock-to-output late
     - 128
     - 800.7 / 801.3
     - 0.6
     - 432.0 / 432.4
     - 0.4
   * - scan output
     - clock-to-output early
     - 40
     - 569.0 / 568.2
     - -1.5
     - 317.8 / 317.6
     - -0.8
   * - scan output
     - clock-to-output late
     - 40
     - 1682.1 / 1683.5
     - 1.4
     - 871.8 / 872.4
     - 0.8
   * - stream output
     - clock-to-output early
     - 66
     - 531.7 / 531.0
     - -0.8
     - 306.3 / 306.2
     - -0.4
   * - stream output
     - clock-to-output late
     - 66
     - 691.4 / 691.5
     - 0.6
     - 387.2 / 387.6
     - 0.4

Two kinds of arc are timed in the layout only, because the top's functional constraints
declare them false and the model follows: setup at the 40 ``scan_in`` ports and hold at
``rst_core_n`` and ``rst_ctrl_n``::

    PORTS one-sided: reset hold timed in the layout only, 2 ports (rst_core_n rst_ctrl_n)
    PORTS one-sided: scan setup timed in the layout only, 40 ports (scan_in[0] ...)

The largest gaps, 1.5 ps, are at the tile's scan inputs and the top's scan outputs. Every
functional group agrees within 1.2 ps. The tolerance of 3.0 ps is twice that largest gap.

Other findings
--------------

- The top's func SDC of the existing ``top-views`` target carried ``func.sdc`` only, without
  the case analysis of ``func_case.sdc`` that sign-off reads with it. The hand-off writer now
  reads a mode's case file where one stands beside it, in both targets.
- The tile's functional models from ``make handoff`` equal the abstracts that the top reads
  (``build/tile/abstract``) but for the library name, and the tile's LEF, SPEF and SDC equal
  those of ``make tile-views``, which we ran again on the changed writer with the same files.
- At the slow corner the two modes' models of the top agree at every port arc but the 40
  ``scan_in`` setup arcs (in ``shift`` only) and the setup of ``rst_core_n`` and
  ``rst_ctrl_n`` (5.1 and 3.2 ps longer in ``shift``). The tile's two modes agree at every
  port arc. Both were timed by the comparison script's model session (a probe, not
  committed); the fast and typical models were not compared.
- ``ctrl_phase`` has its clock-to-output arcs in both modes' models of the top, at every
  corner, and ``clk`` is the models' only clock pin.
- No port arc of the top passes a bank macro: no timed path from an input or to an output
  goes through any of the 32 banks (a probe, not committed). The top's minimum period
  (710.6 ps slow) does rest on the bank's typical-only view and is an estimate.
- Setting the kit's via resistances into the technology before extraction, as flat timing
  does, moved no port arc of the tile by 0.05 ps or more (a probe, not committed).

What was not done
-----------------

- The typical corner is not compared, and neither are the ``shift`` models against the
  layout. The comparison runs in functional mode only, on the core clock: the control
  clock's every second edge is outside it, and integration's two-cycle paths on the
  ``axil_`` ports are stated in the integration notes, not checked.
- The models were not run through sign-off's Liberty checks, the LEF was not held to the
  GDS, and no DRC or LVS ran on the merged GDS. Its bank cells are empty.
- The SPEF files of the three corners hold the same wires, since the kit has one set of
  extraction rules. The fast corner's minimum RC is not modelled.
