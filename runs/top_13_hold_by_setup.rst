Top run 13: hold padded where setup allows, and on flat timing
================================================================

Run top-12 left three findings on its final layout: slow-corner hold at
``u_readout_control.ro_data_q[63]``, ``[62]`` and ``[46]`` about -7 ps, setup at the slow
corner +0.5 ps at ``ro_data_q[16]``, and flat hold at the slow corner -20 ps on ports into
the top's registers. Run 13 changes only the ECO stage of the top (design plan, section Hold
margins); the clock tree, the route and the clock ECO are those of run top-12, rebuilt
from the committed files with ``make top-gds THREADS=4`` (commit 0d9cae2).

Diagnosis
---------

The setup report of the flat timing on the top-12 layout showed the worst path::

    Startpoint: ro_ready (input port clocked by clk_core)
    Endpoint: u_readout_control.ro_data_q[16]$_DFFE_PP_
      357.0  759.4 ^ input external delay
      ...
      27.2  997.1 ^ eco_hold_8718858/Y (BUFx2_ASAP7_75t_R)
      25.0 1022.2 ^ eco_hold_8818859/Y (BUFx2_ASAP7_75t_R)
       8.9   slack (MET)

The hold ECO had put its buffers on the register's D pin, where the short hold path from
``ro_ready`` and the long setup path through the same cone meet, and two buffers took 52 ps
of setup. The ECO timed only the fast corner, so it could neither see the slow-corner hold
misses nor the setup it spent. And it timed the tiles through their views, which hold the
tile's insertion as measured alone: in place, behind the trunk's drivers, the tiles'
registers are 10 to 11 ps earlier against the top's at the slow corner than the views say.

Changes
-------

- Every hold round times each mode alone at both corners. The fast-corner sessions and the
  slow-corner shift session list their misses with every input of the top's own cells on
  the worst path, nearest the endpoint first; the slow-corner functional session adds its
  own misses and picks for each the first pin whose functional setup slack keeps 15 ps
  after 30 ps a buffer (``flow/top/eco_flat.tcl``).
- Two last rounds do the same on flat timing, with the tiles' routed netlist and the
  parasitics of their views, padding on the top's side only.

Results
-------

.. list-table:: The ECO's rounds (``build/top/reports/eco/select.txt``)
   :header-rows: 1

   * - round
     - misses listed (func FF / shift FF / shift SS / func SS)
     - pins padded
   * - views 1
     - 102 / 85 / 55 / 55, worst -52 ps
     - 297 records
   * - views 2
     - 2 / 2 / 0 / 0
     - 4
   * - views 3 to 6
     - none
     - none
   * - flat 1
     - 8 / 7 / 18 / 19
     - 52
   * - flat 2
     - none (worst +4.01 ps FF, +3.47 ps SS)
     - none

.. list-table:: Before and after; sign-off figures from ``make top-signoff``, flat from ``make flat-timing`` with the tile's sign-off parasitics
   :header-rows: 1

   * - figure
     - release 1.0
     - run top-12
     - run top-13
     - target
   * - hold buffers (tile column inputs / scan shift / control to core / other)
     - 7,361 (3,695 / 2,120 / 0 / 1,546)
     - 323 (36 / 85 / 0 / 202)
     - 364 (36 / 95 / 0 / 233)
     - at most 3,000
   * - standard-cell area (sign-off)
     - 4,625.8 um2
     - 4,061 um2 (flow count)
     - 4,063.6 um2
     - at most 4,350 um2
   * - placed cells (sign-off)
     - 37,197
     - 31,077
     - 30,751
     -
   * - clock latency / skew (sign-off, SS)
     - 450 / 88 ps
     - 385 / 43 ps (flow)
     - 381.8 / 44.2 ps
     - 360 / 50 ps
   * - setup (sign-off, SS)
     - +15.8 ps
     - +0.5 ps (flow)
     - +19.6 ps
     - at least +15 ps
   * - hold (sign-off, FF / SS)
     - +2.1 ps
     - -8.3 ps (trial sign-off)
     - +3.2 / +5.7 ps
     - at least +2 ps at FF
   * - flat hold, function / shift, FF
     - +1.9 / +1.0 ps
     - +2.4 / +2.5 ps
     - +4.0 / +4.0 ps
     - at least +3 ps
   * - flat hold, SS / flat setup, SS
     - pass / +10.2 ps
     - -20.3 ps / +9.5 ps
     - +2.5 ps / +19.0 ps
     - met / at least +10 ps
   * - flat mean late arrival, top against tiles, FF / SS
     - 282.6 / 277.3, 468.5 / 467.5 ps
     - 259.2 / 259.9, 410.4 / 399.3 ps
     - 259.2 / 259.9, 410.4 / 399.3 ps
     - within 5 ps
   * - full-load standard-cell power, top / whole (typical, ``make power-reports``)
     - 12.46 / 88.93 mW
     - not run
     - 12.95 / 89.42 mW
     - 11.5 / 88.0 mW
   * - idle / one tile, of full load
     - 6.17% / 18.26%
     - not run
     - 6.65% / 18.66%
     - 15% / 30%
   * - drop at 1.25 times full-load power (VSS)
     - 1.282%
     - not run
     - 1.366%
     - 3%

The trial sign-off run of the top (``make top-signoff``, before the tile's own run had
judged the tile's GDS) passed every check but three: slack, only because the pending list
still held the row for the slow-corner hold that run 13 closed; levels, because the tile's
run was not yet done; and record, for the cell area and power that changed from the
recorded release 1.0 figures. The tile's run gave SIGNOFF PASS.

Power
-----

The top's clock network draws more than the stock tree did (4.48 against 3.53 mW at full
load), and its logic less (5.03 against 5.51 mW), for a net 0.49 mW more. A count of the
clock cells by master on the full-load activity (an ad hoc session of the power script's
loading steps) gave::

    BUFx16f_ASAP7_75t_SL  100  1.532 mW   (the tree builder's root buffers below taps and gates)
    ICGx4_ASAP7_75t_L      64  0.693 mW   (bank gates)
    BUFx4f_ASAP7_75t_SL   118  0.686 mW   (balance stages)
    BUFx6f_ASAP7_75t_SL   267  0.584 mW
    BUFx12f_ASAP7_75t_SL   96  0.567 mW
    BUFx24_ASAP7_75t_SL     8  0.342 mW   (trunk)
    ICGx1_ASAP7_75t_SL     79  0.247 mW
    BUFx8_ASAP7_75t_SL     10  0.096 mW

The tree builder roots each of the nets that it is given below the taps and gates on a
``BUFx16f``, although most of them carry a few dozen registers. The power targets are not
met, and stand in signoff/pending.

What was not done: the corner balance (top 11.1 ps late at the slow corner in flat timing)
is unchanged from run top-12, since the ECO changed no clock cell.

Power attempt: smaller root buffers (run top-14, not kept)
----------------------------------------------------------

Run top-14 rebuilt the top from the tree on with ``set_cts_config -root_buf
BUFx6f_ASAP7_75t_SL`` in place of ``BUFx16f`` (``make top-gds THREADS=4``, 13 minutes,
then ``make power-reports`` and ``make flat-timing``; no sign-off run). The same count of
the clock cells on its full-load activity gave::

    BUFx6f_ASAP7_75t_SL   418  1.920 mW
    ICGx4_ASAP7_75t_L      64  0.692 mW
    BUFx12f_ASAP7_75t_SL  109  0.663 mW
    BUFx4f_ASAP7_75t_SL   100  0.631 mW
    BUFx24_ASAP7_75t_SL     8  0.343 mW
    ICGx1_ASAP7_75t_SL     79  0.200 mW
    BUFx8_ASAP7_75t_SL     11  0.085 mW
    BUFx16f_ASAP7_75t_SL    2  0.056 mW
    all clock cells             4.589 mW   (4.746 mW in run top-13)

.. list-table:: Run top-14 against run top-13
   :header-rows: 1

   * - figure
     - run top-13
     - run top-14
   * - top standard-cell power, full load (typical)
     - 12.95 mW
     - 12.88 mW
   * - hold buffers (tile column inputs / scan / control to core / other)
     - 364 (36 / 95 / 0 / 233)
     - 677 (372 / 84 / 0 / 221)
   * - register arrival spread, slow corner (flow)
     - 42.6 ps
     - 32.5 ps
   * - setup after the ECO, slow corner (flow)
     - +19.8 ps
     - +12.0 ps
   * - flat mean late arrival, top against tiles, FF / SS
     - 259.2 / 259.9, 410.4 / 399.3 ps
     - 256.5 / 261.0, 409.0 / 400.7 ps

The tree builder answered the smaller root with 151 more leaf buffers, and the clock cells'
power fell by 0.16 mW only: it follows the capacitance that the tree switches (wires and
the registers' pins), not the size of the root. The top's registers moved 4.5 ps ahead of
the tiles' at the fast corner, which put 336 more hold buffers on the tile column inputs,
and setup lost 8 ps. Run top-13 stays the released layout. The power that the trunk adds
is in the wires and stages that reach the tiles at matched delay; a smaller top would need
fewer leaf buffers (larger clusters below the taps) or the trunk's wires on less
capacitance, neither of which was tried.
