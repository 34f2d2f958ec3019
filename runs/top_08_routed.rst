Top run 08: clock tree, routing and GDS
=======================================

The placed top of run 07 went on through the clock tree, global and detailed routing, fill and
the merged GDS, on 4 threads::

    make top-gds top-picture-routed

The stages after placement take about 8 minutes (tree 1, global route 1, detailed route with
its repair 2, final report and GDS 4). Figures are from the last full run, which also placed
the design again after the port buffer fix below.

Clock tree
----------

The clock enters at the middle of the south edge. The tree builder ran with a skew bound of
25 ps, low-Vt BUFx16f at the root and BUFx12f to BUFx4f below, and clock wires estimated on M5.
Its first levels run east and west along the spine (the level-2 and level-3 buffers stand at
about 100 um steps at the spine's top), and each branch then drops into the tile channel above
it or the bank band below it. Three kinds of sink share it:

* the top's 4,410 registers, behind the bank, lane, readout, register bus and AXI gates;
* the eight tiles' ``clk`` pins, taken as sinks with the insertion delay of the tile's Liberty
  (``max_clock_tree_path``, about 180 ps slow and 105 ps fast), so they are clocked that much
  ahead of the top's registers;
* the 64 macro clock pins, handled by our own hooks.

The control clock gate and the divider register are moved beside the clock pin before the tree
(``flow/top/cts_setup.tcl``), so ``clk_ctrl`` branches off the trunk before it splits.

Bank clock pins. The hook takes ``rclk`` and ``wclk`` off their gates before the tree and puts
them back after it (``flow/top/cts_repair.tcl``). The gates then became ICGx4 (an ICGx1
driving the 25 fF clock pin gave 300 ps edges), and both gates of a bank are hung on one net
of the register tree, the lowest whose arrival leads the bank's registers by 30 ps at the fast
corner (4 to 6 levels up). One shared net keeps ``rclk`` and ``wclk`` together for the
increment from ``rdata_out`` to ``wdata_in``. The first version walked each gate up one level
a round without regard to distance; it hung gates on buffers 60 um away, never reached its
lead, and left 2,434 hold buffers. The choice by arrivals along the chain halved them.

Insertion delay and skew from our own report (``flow/top/report_clock.tcl``, one corner a
session, midpoint of early and late arrival, routed and extracted)::

    corner slow registers_clk_core count 4410 min_ps 386.0 mean_ps 431.5 max_ps 480.1 spread_ps 94.1
    corner slow registers_clk_ctrl count 107 min_ps 432.2 mean_ps 442.2 max_ps 443.2 spread_ps 10.9
    corner slow bank_lead count 64 min_ps 42.8 mean_ps 94.9 max_ps 161.7 spread_ps 118.9
    corner slow tile_clock_pins count 8 min_ps 224.7 mean_ps 228.8 max_ps 235.0 spread_ps 10.3
    corner slow control_gate_clock_ps 316.8 before_core_mean_ps 114.7
    corner fast registers_clk_core count 4410 min_ps 230.8 mean_ps 260.9 max_ps 285.1 spread_ps 54.3
    corner fast registers_clk_ctrl count 107 min_ps 260.3 mean_ps 263.9 max_ps 264.5 spread_ps 4.2
    corner fast bank_lead count 64 min_ps 11.3 mean_ps 51.3 max_ps 85.7 spread_ps 74.4
    corner fast tile_clock_pins count 8 min_ps 138.3 mean_ps 142.5 max_ps 147.1 spread_ps 8.8
    corner fast control_gate_clock_ps 198.3 before_core_mean_ps 62.7

The same tree on the placement before the port buffer fix had a register spread of 48 ps slow
and 26 ps fast, and bank leads of 54 to 96 ps slow. The insertion (430 ps slow) is twice the
tile's own, because the tile pins must lead the top's registers by the tile's own insertion and
the trunk runs 400 um each way; 13 levels, 379 buffers.

Global route
------------

Signals route on M2 to M7, clocks on M4 to M7, M8 and M9 carry power only. The first global
route ended with no overflow (0 of 6.47 million tracks); after the repair on the global routes
five gcell edges on M6 were one track over, all with free tracks beside them. The repair there
added 2,741 buffers (long wires over the tiles and the spine) and 3,333 hold buffers, and setup
stood at -0.5 ps (TNS -0.8 ps) at the slow corner, from ``ro_ready``.

Use of each layer in the spine from the router's gcell grid; usage counts the tracks that the
power grid takes too::

    layer  band    capacity     usage use_pct max_pct   over_90  over_100
    M2     spine    1963584   1173404    59.8   100.0     31264         0
    M3     spine    2105376   1095907    52.1   100.0     28386         0
    M4     spine    1580281    964460    61.0   100.0     33966         0
    M5     spine    1579143    717832    45.5   100.0      1363         0
    M6     spine    1184871    817372    69.0   111.1      9820         5
    M7     spine    1184274    604994    51.1   100.0     10026         0

M6 is the fullest layer of the spine: a third of it is the 2.16 um strap pitch, and the readout
chain and register bus run along it. The tile row reads 87 to 91% on M2 to M6 because the tiles
block those layers.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Try
     - Router markers
     - Cause
     - Fix
   * - 1
     - 2,098 after the first round, 2,442 after 15
     - M4 spacing at nearly every bank pin: the kit's bank LEF starts its M4 supply rails
       48 nm from the pin edge, and a V4 via's M4 enclosure on a 24 nm pin reaches 48 nm
     - a run-time copy of the LEF with the rails from 120 nm (``scripts/bank_lef.py``),
       named in the sign-off configuration; stopped by hand
   * - 2
     - 23, all M6 spacing at tile 3's west side
     - a core grid M6 strap ended 52 nm from the tile's M6 obstruction
     - the core grid's M6 straps stop 0.216 um short of each tile's sides
   * - 3
     - 0
     - setup -11.3 ps (5 ends) on the extracted wires: hold buffers from the two-corner
       session on ``u_axil_slave.req_valid_q`` into ``u_register_bus.wdata_q``
     - one round of setup repair on the extracted wires after detailed routing
       (``flow/top/route_repair.tcl``)
   * - 4 (kept)
     - 0
     - sign-off's electrical check: ``rst_ctrl_n`` had two loads and no port buffer
     - ``flow/top/port_buffers.tcl`` buffers every input with several loads; placed again

Results
-------

Timing by ``flow/common/report_timing.tcl`` (extracted wires for the routed design):

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (run 07)
     - Tree
     - Global route
     - Routed, extracted
   * - Setup WNS / TNS, slow
     - +34.4 / 0 ps
     - +17.0 / 0 ps
     - -0.5 / -0.8 ps
     - +3.4 / 0 ps
   * - Setup WNS, fast
     - +177.9 ps
     - +167.8 ps
     - +177.0 ps
     - +163.8 ps
   * - Hold WNS, fast / slow
     - -2.9 ps (ideal clocks)
     - -9.4 / +3.9 ps
     - -5.8 / +7.2 ps
     - +7.8 / +24.8 ps
   * - Cells (no taps or fill)
     - 27,373
     - 29,560
     -
     - 35,166

Routed: 356,904 um of signal and clock wire, 323,000 vias, no router marker; 880,467
fillers close every row; SLVT 10.0% of cells, 97.6% of flops behind clock gates. The GDS is
merged with the kit's cells and the tile's layout; the bank register file has none
(GDS_ALLOW_EMPTY). The worst setup path is ``ro_ready`` into
``u_readout_control.credits_q[4]`` (+5.5 ps at sign-off), the port that feeds some 170 loads
through logic.

Weak points: the hold repair in the two-corner session put 5,300 hold buffers in, mostly on
scan shift paths and paths between the control and core clocks, far more than sign-off's
one-corner timing needs; the tree's register spread grew from 48 to 94 ps slow when one port
buffer moved the placement; two full runs from the same inputs differed by 5 ps of routed setup.

Sign-off
--------

The whole run on this layout, after the tile's own run had passed (``make top-signoff``, 119
minutes on 4 threads)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1]
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 67 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_clock_reset.u_core_sync.stage1 (clk_core), ...
    OPEN  mutants      1 of 2 items passed
    FAIL  levels       0 of 1 items passed
            fail lidar_tile: build/signoff/lidar_tile/report.json says PASS, but changed since: rtl/top/readout_control.sv
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL lidar_top (not signed off): 25 passed; failed: structure, crossings, levels, record; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - Setup slack, func SS / TT / FF
     - +9.5 / +122.8 / +165.0 ps
     - 0
   * - Hold slack, func SS / TT / FF
     - +27.7 / +16.1 / +8.6 ps
     - 0
   * - Clock latency / skew / port skew
     - 445 / 87 / 41.6 ps
     - port registers within 35.7 ps of the mean
   * - Clock slew at registers, TT
     - 30.5 ps
     - 60 ps
   * - Router and deck markers
     - 0 and 0 (366,112 stock markers)
     - 0
   * - Utilization (cells, taps, tiles, banks)
     - 57.8%
     -
   * - Power, workload, TT
     - 155.9 mW (banks 124.8 mW, tiles 25.1 mW)
     -
   * - Static drop, VDD / VSS
     - 0.63% / 0.65% (4.4 / 4.5 mV)
     - 2.1%

Bank power. The banks count at their full-load Liberty figure, an estimate from a
typical-only abstract: 2.69 pJ a cycle on each clock pin, with ``rclk`` and ``wclk`` each open
on half the cycles at 16 increments a cycle, is 3.77 mW a bank, more than the specification's
floor of 2.0 mW. The workload's own activity gives each bank 1.22 mW of that (its readout and
idle phases included), so ``power.macro_mw`` adds 2.55 mW, and with 0.13 mW of leakage each
bank counts 3.90 mW. A first layout-only run with 2.0 mW added read 0.55% of drop; the drop
peaks at clock buffers in the spine between the bump rows, not at the banks.

Fixes after the run. The AXI4-Lite slave ignores byte address bits 1:0, as the interface
specification says, so they are listed as unread inputs with that reason. The resets'
crossings are listed: each pin into its synchronizer, and the test-mode bypass of the
synchronizers, which functional mode holds off but the synthesized mux still connects; the
scan inputs into the tiles' ``scan_in`` pins are static in functional mode. A run of those two
checks then passed (``--only structure,crossings``)::

    PASS  structure    7 of 7 items passed
    PASS  crossings    5 of 5 items passed
            note: listed with a reason, and not verified: other/rst_core_n, static/scan_in*

A layout-only run before that (``--only timing,layout``) stopped its constraint audit after 60
minutes: it traces each of the 4,868 ports alone, about 100 minutes a mode and corner, so the
configuration now sets ``patience = 3``. The same run failed ``electrical`` on ``rst_ctrl_n``,
an input with two loads and no port buffer, which led to the placement fix above.

Still open: ``levels`` waits for a new whole run of the tile, whose bench includes the top's
RTL changed since its run (``rtl/top/readout_control.sv``, commit 203c6cd); ``record`` waits for
the whole run that follows it, with ``--record``; ``mutants`` is the bench's (25 of 30 caught,
26 needed). Both of ours stand in signoff/pending.
