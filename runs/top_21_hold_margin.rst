Run top-21: a hold margin that covers the port budgets' reference pick
=====================================================================

The review of release 1.3's ECO (doc/design_review.rst, rows R1 and R2) found that the hold
ECO padded to 3 ps at the fast corner, where sign-off needs +2 ps, so only 1 ps was left for
a different pick of the register that the port budgets count from. Run top-20 had measured
that pick moving by 2.9 ps between two ECO rounds (runs/top_20_settled_eco.rst). This run
raises the fast-corner margin of the hold ECO to 5 ps, the sign-off's +2 ps plus 3 ps, and
changes nothing else.

Changes (commits 442dc9d and 585f7a9)
-------------------------------------

- ``ECO_HOLD_MARGIN_PS`` from 3 to 5 ps. The flat rounds keep their 4 ps (flat target 3 ps)
  and the slow corner its 2 ps.
- ``make top-hold-gap`` took its limit from the ECO's margin. It now reads
  ``HOLD_GAP_LIMIT_PS`` (3 ps), so the check did not loosen with the margin.

The layout was built with ``make top-gds THREADS=4`` in a scratch clone (the margin set in
its configuration, the same layout as the commit gives) and judged with ``signoff run
signoff/lidar_top.toml --only clocks,slack -j 4`` into a scratch folder and ``make
flat-timing``.

What the ECO reported
---------------------

The clock ECO is untouched and settled in round 5 as before. The hold rounds::

    ECO pad func FF: 1005 endpoints under 5.0 ps, worst -45.12 ps, listed as candidates
    ECO pad shift FF: 1508 endpoints under 5.0 ps, worst -47.08 ps, listed as candidates
    ECO pad func SS: 39 endpoints under 2.0 ps here, 2549 candidates of other sessions; 2588 padded, 0 without an eligible pin
    ECO pad shift FF: 508 endpoints under 5.0 ps, worst -2.16 ps, listed as candidates
    ECO pad func SS: 0 endpoints under 2.0 ps here, 509 candidates of other sessions; 509 padded, 0 without an eligible pin
    ECO pad func SS: 0 endpoints under 2.0 ps here, 3 candidates of other sessions; 3 padded, 0 without an eligible pin

Rounds 4 to 6 found nothing. Both flat rounds found no endpoint under 4 ps (worst 5.03 ps),
and the last round none under 5 ps (worst 5.03 ps func, 5.00 ps shift), so the flat rounds
and the last round changed nothing here::

    ECO select 5_5_eco.odb func fast min: 0 endpoints under 0.0 ps, worst 5.03 ps
    ECO select 5_5_eco.odb shift fast min: 0 endpoints under 0.0 ps, worst 5.00 ps

Figures
-------

.. list-table:: Run top-21 against run top-20 (release 1.3)
   :header-rows: 1

   * - figure
     - run top-20 (release 1.3)
     - run top-21
   * - sign-off setup, slow / hold, fast / hold, slow
     - +30.3 / +2.8 / +14.3 ps
     - +30.3 / +5.0 / +14.3 ps
   * - hold buffers (tile column inputs / scan / control to core / other)
     - 1,725 (1,111 / 449 / 0 / 165)
     - 2,273 (1,559 / 532 / 0 / 182)
   * - flat hold, func and shift FF / flat setup, func SS
     - +4.1 / +19.0 ps
     - +5.0 / +19.0 ps
   * - flat mean late arrivals, tiles against top, slow / fast
     - 407.5 / 405.2, 267.6 / 262.9 ps
     - the same
   * - clock latency / skew
     - 376.7 / 47.9 ps
     - 376.7 / 47.9 ps

Sign-off's hold at the fast corner is now 3 ps above its target in both modes, and flat hold
2 ps above its own; a pick 2.9 ps earlier, as in run top-20, would leave +2.1 ps.

Standing
--------

Kept as release 1.4 (commit 585f7a9). A clean-clone ``make signoff`` of that commit gave
every figure of this run again (sign-off setup and hold, latency, skew, hold buffers by
class, flat timing), with 548 more hold buffers than release 1.3, 39.9 um2
more cell area (4,177.2 um2) and 0.03 mW more at full load (top 12.16 mW); setup, latency,
skew and the flat means did not move (runs/release_1_4.rst).
