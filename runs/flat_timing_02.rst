Flat timing 02: the final top with the frozen tiles
===================================================

The first flat run (Flat timing of the routed top) timed the routed top of 12:44, before
its last flow changes. This run times the final routed top of the frozen RTL (203c6cd,
rebuilt at 18:46 with figures equal to run top-08's) with the tile's netlist and parasitics
from its sign-off run tile-09, on 2 threads, by the same script::

    make flat-timing

Every mode and corner fails on hold, by up to 7.2 ps::

    FLAT func SS setup_wns_ps 3.4 hold_wns_ps -0.5 FAIL
    FLAT func FF setup_wns_ps 179.9 hold_wns_ps -7.2 FAIL
    FLAT shift SS setup_wns_ps 4679.7 hold_wns_ps -1.6 FAIL
    FLAT shift FF setup_wns_ps 5348.9 hold_wns_ps -7.1 FAIL

The script still fails on a bad input: with a clock 10% faster than the specification's
(``make flat-timing-fails``), the functional mode at the slow corner reads setup -68.0 ps.

Cause
-----

Every failing path starts at an input port of the top (``ro_ready`` and the AXI inputs) and
ends at a top register. No path between registers fails. A second session on the same inputs
reported hold from registers only (a probe, not committed), and the worst was +7.8 ps at FF
(into a bank macro's read address) and +25.3 ps at SS. Across the tile boundary in both
directions hold is met.

Port budgets count from the mean clock arrival at the registers. In the top's own runs that
mean covers the top's registers only, since the tiles are timing views. Flat, it covers the
27,368 tile registers too, which arrive earlier than the top's, so the reference moves
earlier while the top's port registers stay where they are::

    ro_ready -> u_readout_control.ro_data_q[4], func FF
     225.1  clock network delay of the reference (flat mean)
     276.7  clock network delay at the capturing register
      -7.2  slack (VIOLATED)

At the fast corner the reference sits at 225.1 ps flat, against 263.4 ps for the top's own
registers in the top's sign-off run. The 38 ps shift is more than the hold margin of the port
paths (+8.6 ps in the top's sign-off). At the slow corner the reference is at 370.9 ps and
the capture at 459.5 ps.

The finding is real. A second session on the same inputs (a probe, not committed) averaged
the late clock arrival at every sequential cell: at the fast corner 259.0 ps at the 27,528
in the tiles against 279.4 ps at the 4,553 in the top, at the slow corner 430.1 against
463.4 ps. The tiles' registers are thus clocked about 20 ps (fast) and 33 ps (slow) ahead of
the top's. The top's tree drives each tile clock pin early by the tile's insertion delay,
and these figures suggest that it does so by too much. Paths across the boundary still meet
hold, but a board that times the ports against the mean arrival over the whole die would see
7.2 ps too little hold at ``ro_ready``.

What was not done
-----------------

Nothing was changed to make the check pass. The fix is a top tree that clocks the tile pins
later, so that the tiles' registers meet the top's mean; hold buffers on the input ports
would hide the skew rather than remove it. Either needs a new top layout and a new whole
sign-off run. The miss stands in signoff/pending under ``flat_timing``.

.. list-table:: Worst slack in ps, flat
   :header-rows: 1

   * - Check
     - Run 01 (routed top of 12:44)
     - Run 02 (final top, 18:46)
   * - func SS setup / hold
     - +19.0 / +16.9
     - +3.4 / -0.5
   * - func FF setup / hold
     - +162.6 / +4.8
     - +179.9 / -7.2
   * - shift SS hold
     - +16.9
     - -1.6
   * - shift FF hold
     - +4.8
     - -7.1
   * - register-to-register hold, FF (probe)
     - not reported
     - +7.8
