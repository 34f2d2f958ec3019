Run top-20: the settled clock ECO, with a last hold round after the flat rounds
==============================================================================

Trial top-19b (runs/top_19_balance_settled.rst) settled the clock ECO with release 1.2's
offsets and passed sign-off's clock and slack checks with a skew of 47.9 ps and a latency of
376.7 ps, but left one column input at +0.8 ps of hold at the fast corner, under the +2 ps
target: the ECO's hold rounds had left every endpoint at 3.09 ps or more, and after the
first flat hold round the ECO's timing read 0.73 ps. This run takes the settled ECO again
and adds the fix for that miss.

Changes (commits 75d9936 and ecd6294)
-------------------------------------

- The clock ECO of run top-19: a group's stage counts 20 ps late at the slow corner and
  10 ps early at the fast one on the routed layout, a group changes only for a gain of 3 ps,
  and the rounds run until one changes nothing, at most six. The offsets stay release 1.2's
  (-30.5 and -10.2 ps).
- The flat hold rounds read the top's wires from the open extractor, as the flat timing
  check and sign-off do.
- New: a last round of the top's own hold timing (each mode alone at each corner, margin
  3 ps at the fast corner, 2 ps at the slow one) follows the two flat rounds, and the final
  check comes after it.

The layout was first built with ``make top-gds THREADS=4`` in a scratch clone whose build
folder held the tile of release 1.2, and judged with ``signoff run signoff/lidar_top.toml
--only clocks,slack -j 4`` into a scratch folder and ``make flat-timing``. The same commit
then became release 1.3, signed off from a clean clone (runs/release_1_3.rst), which gave
the same layout and figures.

What the ECO reported
---------------------

The balance settled in round 5, as in trial top-19b::

    round 1: 9 groups changed, 0 stages added
    round 2: 30 groups changed, 35 stages added
    round 3: 5 groups changed, 4 stages added
    round 4: 1 groups changed, 0 stages added
    round 5: 0 groups changed, 0 stages added
    settled in round 5

The routed groups spread from 393.2 to 427.9 ps at the slow corner and from 211.5 to
249.6 ps at the fast one, against targets of 404.1 and 228.4 ps. The hold rounds padded 1,553
pins in round 1 and 8 in round 2 and found nothing under the margin in rounds 3 to 6 (worst
3.14 ps func, 3.09 ps shift, fast corner). The first flat round padded 62 pins (31 candidates
at the fast corner in each mode, worst 3.14 ps, all scan-in pins); the second found none.
The last round then found 583 endpoints under 3 ps in the functional mode at the fast corner,
worst 0.73 ps, and padded 588 pins::

    ECO pad func FF: 583 endpoints under 3.0 ps, worst 0.73 ps, listed as candidates
    ECO pad func SS: 0 endpoints under 2.0 ps here, 588 candidates of other sessions; 588 padded, 0 without an eligible pin
    ECO select 5_5_eco.odb func fast min: 0 endpoints under 0.0 ps, worst 4.05 ps
    ECO select 5_5_eco.odb func slow max: 0 endpoints under 0.0 ps, worst 29.99 ps

The 583 are 571 column inputs (568 of them into tiles 0 to 3) and 12 readout stream
registers (``ro_data`` and ``ro_last``); the pin list of each path in the ECO's report ends
at an input port's buffer, so every one starts at a port.

Why 583 port paths lost 2.9 ps
------------------------------

The port budgets count from the register nearest the mean clock arrival (the sign-off's
``at_mean_arrival``, which the constraints source). The ECO was run once more with the
database saved after the sixth hold round and after the first flat round, and each was timed
alone in the functional mode at the fast corner on the open extractor's parasitics. The clock
tree had not changed (the flow's clock report gives the same arrivals before the hold rounds
and on the final layout: tile clock pins 138.0 to 143.7 ps, the top's registers 224.0 to
263.8 ps at the fast corner), but the register picked had:

.. list-table:: Reference register of the port budgets, func mode, fast corner
   :header-rows: 1

   * - database
     - reference register
     - early / late arrival
     - hold, ``col_fine[330]`` into tile 1
   * - after hold round 6
     - ``g_tile[4].g_bank[0].u_bank.s0_word_q[2]``
     - 227.4 / 263.1 ps
     - +3.66 ps
   * - after flat round 1
     - ``u_readout_control.ro_data_q[45]``
     - 224.5 / 266.1 ps
     - +0.73 ps

Both registers stand 245.3 ps from the clock pin midway between their early and late
arrivals, which is what the pick compares; a few femtoseconds moved by the first flat
round's routes decided it. The minimum input delay counts from the early arrival, which is
2.9 ps sooner at the second register (behind the readout clock gate, whose 49 ps carry more
of the derate), so every port path's hold fell by 2.9 ps. Sign-off picks again on its own
extraction, at each corner: on this layout it picked
``u_readout_control.g_entry[14].word_q[47]`` at the fast corner (245.4 ps in its report) and read hold
+2.8 ps. The ECO's margin of 3 ps is therefore what covers the choice of reference, not only
the gap between extractions; the last round is what keeps that margin after the flat rounds.

Figures
-------

.. list-table:: Run top-20 against run top-17 (release 1.2) and trial top-19b
   :header-rows: 1

   * - figure
     - run top-17 (release 1.2)
     - trial top-19b (not kept)
     - run top-20
   * - sign-off setup, slow / hold, fast
     - +30.3 / +3.0 ps
     - +30.3 / +0.8 ps
     - +30.3 / +2.8 ps
   * - sign-off clock latency (core / control) / skew
     - 377.4 / 384.0 / 47.9 ps
     - 376.7 / - / 47.9 ps
     - 376.7 / 368.0 / 47.9 ps
   * - standard-cell area / placed cells (sign-off)
     - 4,133.0 um2 / 31,853
     - not run / 31,373 in the flow's count, with the 40 blocks
     - 4,137.3 um2 / 31,916
   * - top standard-cell power, full load / whole design
     - 12.15 / 88.63 mW
     - not run
     - 12.13 / 88.61 mW
   * - hold buffers (tile column inputs / scan / control to core / other)
     - 1,638 (1,043 / 422 / 0 / 173)
     - 1,142 (540 / 449 / 0 / 153)
     - 1,725 (1,111 / 449 / 0 / 165)
   * - clock ECO
     - not settled after 4 rounds
     - settled in round 5
     - settled in round 5
   * - flat mean late arrivals, tiles against top, slow
     - 407.5 / 406.3 ps (1.2 apart)
     - not run
     - 407.5 / 405.2 ps (2.3 apart)
   * - the same, fast
     - 267.6 / 263.6 ps (4.0 apart)
     - not run
     - 267.6 / 262.9 ps (4.7 apart)
   * - flat hold, func and shift FF / flat setup, func SS
     - +3.0 / +19.0 ps
     - not run
     - +4.1 / +19.0 ps

Sign-off's timing figures of run top-20 came first from the scratch run of ``clocks`` and
``slack`` (``clocks`` 13 of 13 items, ``slack`` 36 of 36): skew is the largest spread of the
top's register arrivals over the three corners (47.9 ps at the fast corner, 37.3 at the
slow), and latency the reference registers' arrivals at the slow corner. Flat figures are
from ``make flat-timing`` on the same layout. The clean-clone sign-off of release 1.3 gave
the same timing, flat and clock figures, and the area and power above
(runs/release_1_3.rst).

Standing
--------

- Kept, as release 1.3. The ECO settles (review row B9), the latency falls from 384.0 to
  376.7 ps, flat hold rises from +3.0 to +4.1 ps, and the other figures hold their targets.
- The 583 extra buffers come from the reference register's pick, not from the layout: the
  hold buffers rise from 1,142 (trial top-19b) to 1,725, still under the 3,000 of the
  target. Timing the port budgets against the earliest of the registers that the pick
  could take would pad them once, before the flat rounds; it was not tried.
- The mean arrivals are 4.7 ps apart at the fast corner, within the 5 ps target but with
  less room than release 1.2's 4.0 ps.
