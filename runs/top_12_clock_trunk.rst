Top run 12: a designed clock trunk, and hold repaired on the routed layout
=========================================================================

Release 1.0 clocked the top with the stock tree from the clock pin (13 levels, 379
buffers, latency 450 ps and skew 88 ps by sign-off) and repaired hold before routing in a
session with both corners loaded, which left 7,361 hold buffers. Run 12 replaces both
(design plan, sections Clock trunk and Hold margins). It was built in steps from the
release 1.0 layout of the tile (unchanged) with ``make top-gds THREADS=8``; each step below
was judged on the routed and extracted layout with ``flow/top/report_clock.tcl`` and the
ECO's own timing, before any sign-off run.

Hold buffers by class
---------------------

Counted by ``flow/top/count_hold.tcl`` on the final layouts. A buffer takes the class of the
pins that its chain ends on and of the cell that starts it::

    release 1.0:  hold_buffers 7361, tile_column_inputs 3695, scan_shift 2120, control_to_core 0, other 1546

No hold buffer of release 1.0 sat between a control-clock and a core-clock register: the
1,546 of class other are spread over tile outputs into the top, register bus logic and the
neighbour copies.

Trunk
-----

.. list-table:: Trunk trials, extracted, at the tiles' clock pins
   :header-rows: 1

   * - trial
     - cells
     - fast / slow, late (ps)
     - finding
   * - A
     - low-Vt buffers, a stage at every tile pin
     - 155 / about 230
     - buffers take 20 ps a stage at the fast corner; no better than the stock tree (143 / 229)
   * - B
     - super-low-Vt clock inverters
     - 189 / 239
     - the inverters' input load doubles the wire delay of each 103 um run
   * - C
     - super-low-Vt buffers, tile pins on the pair stage
     - 150 / 209
     - kept
   * - C with 0.16 um wires
     - as C, M6 and M7 five times as wide
     - 139 / 210
     - 11 ps at the fast corner only, four M6 spacing markers; dropped

A rule of twice the width was tapered to the minimum by the router, because the kit's
width table allows only 0.032, 0.16, 0.288, 0.416 and 0.544 um on M6 and M7.

The tiles' registers follow their pins by the tile's insertion (218.4 ps late at the slow
corner), so with the tile pins at about 195 ps (mid, slow) the tiles' registers, and with
them the top's, sit near 395 ps. The latency limit of 360 ps would need the tile pins at
about 160 ps, 35 ps under what any of the trials reached.

Balance
-------

.. list-table:: Balance trials (slow corner, mid arrival, extracted)
   :header-rows: 1

   * - trial
     - method
     - top registers, mean / spread (ps)
     - finding
   * - 1
     - placement estimate only, balanced at the fast corner
     - 448 / 150
     - the estimate reads the trunk and long trees 15 to 50 ps early; groups on trunk nets
       loaded the pair stage and made tile 4 late by 80 ps
   * - 2
     - spine tap for the shared logic, three passes with offsets from each routed pass
     - 406 / 161
     - the offsets changed with each pass's structure; one buffer for the spine's
       registers without a gate spread them by 87 ps
   * - 3
     - the clock ECO: three rounds on the routed layout, extracted (kept)
     - 398 / 43
     - groups within -13 to +14 ps of the tiles' mean after three rounds

Trial 3 with low-Vt stages had the top's registers 16 ps early against the tiles' at the
fast corner (top 236.5 ps against 252.2 ps, mid), since those stages slow 1.68 times from
the fast corner to the slow one where the tile pins' path and the tile's own tree slow 1.57
times. Super-low-Vt stages brought that to 9.5 ps.

Scan and hold
-------------

Without any hold repair, the routed layout of trial 2 had 861 functional endpoints under
3 ps, 802 of them scan inputs (worst -52.9 ps), and none at the tile column inputs: the
3,695 column buffers of release 1.0 came from the 10 ps margin and the mixed corners. A
repair by ``repair_timing -hold`` on the extracted layout put 3,014 buffers on those 861
endpoints (2,854 with the delay cells freed) and broke setup by 41 ps, since one session
of the fast corner does not see the slow one. Putting each own chain in clock order
after the tree brought the scan endpoints from 802 to 421, and the ECO that gives each
endpoint one ``BUFx2`` for each 8 ps that it is short closed them in one round.

Clock ECO
---------

Three versions of the clock ECO were run on the routed layout (``make top-gds``):

.. list-table::
   :header-rows: 1

   * - version
     - groups before the last round (slow, late)
     - finding
   * - moves up the tree allowed
     - 356 to 442 ps against 408 ps
     - each move changed the load, and so the arrival, of the groups left on the net;
       rounds did not converge
   * - stages only, tiles delayed to the latest group
     - 436 to 472 ps against 443 ps
     - converged, but the stages ahead of the tile pins changed the tile's insertion in
       place, and flat timing had the top 13 ps late at the slow corner
   * - stages only, late slices drop common stages (kept)
     - 400 to 442 ps against 408 ps
     - converged in four rounds

The layout tool's own extraction read hold on paths across trunk branches up to 11 ps
better than sign-off's parasitics (a trial sign-off run found -8.3 ps at
``g_tile[3].u_readout_tile_node.read_valid_q[3]`` where the ECO read +3.0 ps). Timed on the
open extractor's parasitics of a DEF of the same layout, made as sign-off makes them, the
ECO read -8.12 ps at that endpoint, the same as sign-off; the ECO now times on those.

Result
------

.. list-table:: Before and after (slow corner mid arrivals from ``flow/top/report_clock.tcl``)
   :header-rows: 1

   * - figure
     - release 1.0
     - run 12
     - target
   * - hold buffers at the top
     - 7,361
     - 323
     - at most 3,000
   * - of which tile column inputs / scan shift / control to core / other
     - 3,695 / 2,120 / 0 / 1,546
     - 36 / 85 / 0 / 202
     -
   * - placed cells of the top
     - 37,197
     - 31,077
     -
   * - register arrival at the slow corner, mean / spread
     - 434 / 95 ps
     - 381 / 43 ps
     - at most 360 / 50 ps
   * - flow's setup after the ECO, slow
     - +10.0 ps
     - +0.5 ps
     - sign-off +15 ps
   * - flat: mean late arrival, top against tiles, fast / slow
     - 282.6 against 277.3 / 468.5 against 467.5 ps
     - 259.2 against 259.9 / 410.4 against 399.3 ps
     - within 5 ps
   * - flat hold, function and shift, fast corner
     - +1.9 / +1.0 ps
     - +2.4 / +2.5 ps
     - at least +3 ps

What failed or went unchecked: the slow-corner hold of three readout data registers fed
from ``ro_ready`` (about -7 ps, in signoff/pending); the latency and setup margin; flat
timing at the slow corner; the power reports, the drop at 1.25 times full-load power and
the hand-off views were not run on this layout.
