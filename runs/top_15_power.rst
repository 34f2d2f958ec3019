Run top-15: the top's clock cells sized for power
=================================================

The third attempt at the full-load power targets (top level at most 11.5 mW, whole design at
most 88.0 mW, typical corner, locked workload). It took 0.73 mW off the top and was not kept,
since its clock skew at sign-off missed the 50 ps target (section Standing). Runs top-13
(12.95 mW) and top-14 (``BUFx6f`` roots, 12.88 mW, not kept) are in
runs/top_13_hold_by_setup.rst. The flow changes of this run were committed (6653a85, and 6290207 for
the tree builder's slew aim) and reverted after it (cd7a3f6, c7cc630), so the scripts that
made it stand in the project's history.

Diagnosis
---------

``make power-clock-cells`` (scripts/power/clock_cells.tcl) counts the cells of the clock
network from the clock port by master, with their power on the full-load activity. On the
layout of run top-13::

    BUFx16f_ASAP7_75t_SL       100    1.447 mW
    ICGx4_ASAP7_75t_L           64    0.682 mW
    BUFx4f_ASAP7_75t_SL        118    0.655 mW
    BUFx6f_ASAP7_75t_SL        267    0.560 mW
    BUFx12f_ASAP7_75t_SL        96    0.515 mW
    BUFx24_ASAP7_75t_SL          8    0.320 mW
    ICGx1_ASAP7_75t_SL          79    0.208 mW
    BUFx8_ASAP7_75t_SL          10    0.095 mW
    all                        742    4.484 mW

Read against the kit's typical Liberty, a ``BUFx16f`` switches 1.75 fJ of internal energy on
each rising edge, a ``BUFx6f`` 0.62, a ``BUFx4f`` 0.42 and a ``BUFx2`` 0.21. Three causes
stood out:

- The tree builder was told to root every tree on a ``BUFx16f`` (``set_cts_config
  -root_buf``). The 100 roots drive 972 registers and 239 cells in all, a few dozen loads
  each, and drew 1.45 mW, a third of the clock network.
- The balance stages are ``BUFx4f``. A group's stage drives one clock pin (its gate's or its
  buffer's), for which the smallest buffer has about the same delay at half the energy.
- The builder aimed at 37.5 ps of slew at the registers (its log, ``LPN-0154``), where
  sign-off allows 60 ps at the typical corner and measured 28.6 ps. Its leaves carried 11
  registers on average (382 leaves).

The rest of the top's power was read too: the logic group (5.03 mW) is mostly the repair
buffers of the flow (7,327 ``rebuffer`` cells, 3.30 mW), of which 1,031 drive the banks' write
mask and data pins (1.34 mW, a 16-pin mask net for each count slot) and the rest long wires
of the lanes and the readout chain. Their power follows the frozen RTL's mask coding and the
floorplan's distances, and was left alone.

Trials at the tree
------------------

Each trial was judged after the tree, with the power reports' full case on the tree's
database (``make power-snapshot power-case-full POWER_TOP_STAGE=cts``; placement estimate of
the wires). On the same footing run top-13's tree gave 12.20 mW (clock cells 3.76 mW).

.. list-table:: Trials after the tree
   :header-rows: 1

   * - trial
     - change
     - top power at the tree
     - balance of the top's groups (slow corner, estimate)
   * - top-13
     - as released
     - 12.20 mW
     - 361.7 to 460.7 ps against 430.7
   * - top-15a
     - roots sized by load, ``-max_slew 55``, ``BUFx2`` for every balance stage
     - 11.42 mW
     - 304.3 to 528.4 ps: not balanced
   * - top-15b
     - as a, common chains ahead of the taps back to ``BUFx4f``
     - 11.56 mW
     - 390.9 to 447.8 ps
   * - top-15c
     - as b, leaves of up to 40 registers over 60 um
     - 11.43 mW
     - 400.0 to 456.7 ps

In trial a the common chains took 56 to 64 ps a stage: after the balance, the bank gates are
hung on those chains (13 to 22 fF of gates and up to 40 um of wire), which a ``BUFx2`` drives
slowly, and the slices came 50 to 80 ps late. Trial b keeps the ``BUFx4f`` for the common
chains (``CLOCK_SLICE_BUFFER``, 14 ps a stage) and the ``BUFx2`` for the groups (17 ps), each
with its own step. The larger clusters of trial c gave 331 leaves against 346 in trial b. The
relaxed slew aim did not make larger leaves by itself: the builder still made 8 leaves for a
readout node's 88 registers, at 20.4 ps of slew in trial a and 20.9 ps in trial c.

Routed (trial c)
----------------

Trial c went on to GDS (``make top-gds THREADS=4``), then ``make power-reports``, ``make
power-clock-cells`` and ``make flat-timing``::

    BUFx6f_ASAP7_75t_SL        244    0.737 mW
    ICGx4_ASAP7_75t_L           64    0.683 mW
    BUFx12f_ASAP7_75t_SL       100    0.679 mW
    BUFx4f_ASAP7_75t_SL         50    0.424 mW
    BUFx24_ASAP7_75t_SL          8    0.321 mW
    BUFx8_ASAP7_75t_SL          37    0.306 mW
    BUFx2_ASAP7_75t_SL          89    0.250 mW
    ICGx1_ASAP7_75t_SL          79    0.177 mW
    BUFx16f_ASAP7_75t_SL         2    0.048 mW
    all                        673    3.624 mW

A leaf-spacing trial, run top-16, then gave every clock net double spacing before global
routing (``create_ndr -spacing *2``, ``assign_ndr -all_clocks``), since the nets at the
registers kept the default rule: 10.4 of the 17.9 mm of clock wire in run top-13. It routed
clean and gained 0.04 mW, within what a rebuild moves, and it was not kept.

.. list-table:: Run top-15 against run top-13 (flow figures after the ECO, and the power and flat timing scripts)
   :header-rows: 1

   * - figure
     - run top-13
     - run top-15
     - run top-16 (not kept)
   * - top standard-cell power, full load (typical)
     - 12.95 mW
     - 12.22 mW
     - 12.18 mW
   * - whole design, full load
     - 89.42 mW
     - 88.70 mW
     - 88.66 mW
   * - top clock cells
     - 4.48 mW, 742 cells
     - 3.62 mW, 673 cells
     - 3.59 mW (clock group)
   * - idle / one tile, of full load
     - 6.65% / 18.66%
     - 6.22% / 18.25%
     - not read
   * - hold buffers (tile column inputs / scan / control to core / other)
     - 364 (36 / 95 / 0 / 233)
     - 414 (188 / 61 / 0 / 165)
     - 424 (191 / 91 / 0 / 142)
   * - setup, slow / hold, fast (flow, after the ECO)
     - +26.6 / +4.0 ps
     - +22.4 / +4.2 ps
     - +23.3 / +4.2 ps
   * - register arrivals, slow corner (flow): mean, spread
     - 380.7 ps, 42.6 ps
     - 381.6 ps, 41.0 ps
     - 379.8 ps, 41.6 ps
   * - flat timing: setup func SS / hold FF / hold func SS
     - +19.0 / +4.0 / +2.5 ps
     - +14.1 / +4.2 / +1.6 ps
     - +16.0 / +4.2 / +2.5 ps
   * - flat mean late arrivals, tiles against top, FF / SS
     - 259.9 / 259.2, 399.3 / 410.4 ps
     - 259.7 / 255.8, 399.0 / 410.1 ps
     - 259.7 / 255.1, 398.5 / 408.3 ps
   * - drop at 1.25 times full load, VDD / VSS
     - 1.304% / 1.366%
     - 1.365% / 1.291%
     - not run

The clock network lost 0.86 mW and the logic gained 0.12 mW, for 0.73 mW less at the top.
Both power targets are still missed: the top by 0.72 mW and the whole design by 0.70 mW. Of
the 3.62 mW left in the clock network, 0.68 mW is the bank gates' switching of the banks' 25 fF
clock pins, and the top's registers take 3.44 mW more at their own clock pins; both follow the
RTL's gating, which is frozen. The trunk and the balance stages that bring the top's
registers onto the tiles' arrival (0.32 and 0.67 mW) are the price of the designed trunk.

Sign-off of run top-15
----------------------

``make top-signoff THREADS=4 SIGNOFF_FLAGS="-j 6"`` on the layout of run top-15 (a scratch
build, 47 minutes) gave::

    SIGNOFF OPEN lidar_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

with setup +30.9 ps (SS), hold +2.9 ps (FF), standard-cell area 4,096.1 um2, 31,327 placed
cells, latency 382.3 ps, port skew 21.5 ps and clock slew 29.5 ps at the typical corner. Its
clock skew, however, is 59.1 ps, against the 50 ps that release 1.1 meets (44.2 ps). The
flow's clock reports show why: the balance works at the slow corner, where the top's
registers spread 41.0 ps as before (42.6 ps in run top-13), but at the fast corner they
spread 50.4 ps against 40.0. The trees sized by load and the ``BUFx2`` stages speed up from
the slow corner to the fast one by other ratios than the ``BUFx16f`` roots and ``BUFx4f``
stages they replace, so groups that meet at the slow corner part at the fast one. Run top-16
spread 49.1 ps there.

Standing
--------

Run top-15 is not kept: a release from it would trade the skew target, which release 1.1
meets, for 0.73 mW of a power target that it still misses by 0.72 mW. The flow is back at
release 1.1's tree (``BUFx16f`` roots and ``BUFx4f`` stages), and release 1.1 stays the
layout of run top-13. With runs top-13, top-14 and top-15, three attempts have missed the
power targets, and they stand in signoff/pending with the best figure of a layout that meets
the other targets (12.95 mW at the top, 89.42 mW in all). A tree that keeps run top-15's
savings would have to be balanced at both corners at once, which the balance of
clock_groups.tcl does not do; that was not tried.
