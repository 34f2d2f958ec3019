Tile run 07: clock tree from the data flow, routing and GDS
===========================================================

The tile RTL of commit 4cc3796 (unchanged at HEAD) went from synthesis to the routed,
filled and streamed tile and its views, on 4 threads::

    make tile-views tile-check-routed tile-picture-routed

The whole chain from synthesis to the views took about four minutes, and two runs from the
same inputs gave the same figures.

Clock tree
----------

The tree has one root, ``clk`` at the middle of the south edge, and four kinds of branch, all
balanced to the same mean arrival: the root gate with about 1,700 registers under it, the 16
column capture gates under the north edge, the two neighbor gates at the west and east ends
and the ``cfg_`` request gate by the south edge. The 52 free-running registers (grant
pipelines, wake, reset and acquisition) hang on the root's own branch.

Settings, by the closing notes of the kit:

* clock wires estimated on M5 (19 mohm/um against the platform's 51);
* low-Vt BUFx16f at the root and BUFx12f, BUFx8, BUFx6f and BUFx4f in the tree;
* a skew bound of 25 ps, since every register on a port path must stay within 5% of the
  period (35.7 ps) of the mean arrival at sign-off;
* ``awake_q`` moved beside the root gate before the tree is built.

Insertion delay and skew come from our own report (``flow/common/report_clock.tcl``, one
corner a session), as the midpoint of the early and late arrival at each register clock pin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06, stock tree
     - Run 07
   * - Insertion, slow (min / mean / max)
     - 232.7 / 238.4 / 243.1 ps
     - 205.4 / 208.0 / 212.4 ps
   * - Skew, slow
     - 10.4 ps
     - 7.0 ps
   * - Insertion, fast (min / mean / max)
     - 116.3 / 122.9 / 127.2 ps
     - 111.9 / 115.1 / 120.4 ps
   * - Skew, fast
     - 10.9 ps
     - 8.5 ps
   * - Clock buffers
     - 196
     - 145
   * - Root gate clock pin before ``awake_q``, slow (midpoint)
     - 182.5 ps
     - 148.5 ps
   * - The same, late launch against early capture, slow
     - 206.3 ps
     - 168.7 ps
   * - Root gate enable slack, slow
     - +238.7 ps
     - +288.7 ps
   * - Capture gate clock pins before the mean, slow
     - 77.5 to 91.1 ps
     - 61.0 to 82.3 ps
   * - Setup WNS / TNS, slow, after repair
     - +6.2 ps / 0
     - +15.0 ps / 0
   * - Hold WNS, fast, after repair
     - +9.2 ps
     - +8.9 ps
   * - Hold buffers
     - 1,519
     - 1,393

The root gate's enable loses what the gate and its own subtree take: the ICG (39 ps) and
three buffer levels (37, 42 and 42 ps) to 1,700 registers. Shallower, stronger trees cut
that from 206 to 169 ps. We did not clock ``awake_q`` early from the gate's branch. It
samples ``col_strobe``, ``acq``, ``cfg_valid`` and ``rst_n``, so it is a port register and has to
stay within 5% of the period of the mean arrival. Its own inputs also bind first: the
``cfg_valid`` path into it has +31.9 ps at the slow corner, against +288.7 ps on the enable it
drives. Moving it beside the gate (from 17 um away) makes the enable one short wire, an
inverter and the OR with ``test_mode``.

Global route
------------

Global routing on M2 to M6 ended without overflow (678 overflowing tracks in the first
routes, none after four extra rounds). The router's tightest area reads 97% of what detailed
routing can fill, at (10.3, 5.7) um by the south edge. Repair on the global routes added 184
hold buffers and no setup change; setup was +12.6 ps and hold +10.1 ps there.

Use of each layer from the router's gcell grid, in the north band (top 20% of the core, where
the 560-bit column bus lands on M5) and below it. Usage counts the tracks that wires and the
power grid take::

    layer  band    capacity     usage use_pct max_pct   over_90  over_100
    M2     north      40006     26538    66.3   100.0       157         0
    M3     north      42240     21112    50.0   100.0         9         0
    M4     north      32204     16158    50.2    93.8        10         0
    M5     north      31680     14753    46.6   100.0        82         0
    M5     south     132660     74101    55.9   100.0       513         0
    M6     north      24236     15140    62.5   100.0       332         0

The band is no fuller than the rest of the tile on any layer. M5, where every second strap
pair stops over the band, is at 47% there against 56% below it.

Detailed route and GDS
----------------------

The router's markers fell from 1,674 after its first round to none after its sixth, with
93,386 um of signal and clock wire. Filler cells of one and two sites close every row,
and the taps stay. The GDS is merged with the kit's cell layouts of all three flavours; every
LEF cell had its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Tree
     - Global route
     - Routed, extracted
   * - Setup WNS, slow
     - +33.5 ps
     - +15.0 ps
     - +12.6 ps
     - +14.4 ps
   * - Setup TNS
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS, fast
     - +3.3 ps (ideal clocks)
     - +8.9 ps
     - +10.1 ps
     - +9.3 ps
   * - Cells (no taps or fill)
     - 18,322
     - 19,860
     - 20,044
     - 20,044
   * - Cell area
     - 2,703.2 um2
     - 2,849.8 um2
     - 2,867.9 um2
     - 2,867.9 um2

Routed, the cells and taps fill 66.1% of the core (target 68%); SLVT is 7.6% of the cells and
98.5% of the flops are behind clock gates. The floorplan check passed all 18 items on the
routed tile. The worst setup paths run across a column boundary in the coincidence filter
(``g_column[9].u_column.slot_time_q[0]`` into ``g_column[10].u_column.slot_hit_q``), from
the offset registers into a column's range difference, and from ``ev0_ready`` into the
lane head register. The worst hold paths are ``rst_n`` into ``reset_q`` and scan inputs into the
first flop of a chain, where the port's minimum delay of 0 counts from the mean arrival.

A first timing report after routing read setup +33.2 ps and hold -12.6 ps. Its extraction had
not reached the timer, so those paths had no wires at all. With the parasitics passed on
through a SPEF file, and the constraints read after extraction as sign-off reads them, the
routed tile met hold with +9.3 ps and needed no repair after routing. A trial repair on the
extracted wires added 266 hold buffers to gain 2.6 ps, and was dropped.

Not run here: sign-off's own extraction, power and drop (see the record of the sign-off run).
