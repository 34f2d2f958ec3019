Scan shift and the gating and threshold shares
==============================================

We flushed every scan chain of both levels in gate-level simulation and counted the
clock-gating and SLVT shares in the same netlists. The tile ran on its routed hand-off
netlist. The top is not routed yet, so it ran on a netlist written from its placed database
(commit da0d53f), with the routed tile netlist for each of the eight tiles, so that the 32
chains through the tiles are traced end to end::

    make tile-scan-shift top-scan-shift tile-shares top-shares

Each chain is first traced in the netlist, from its ``scan_in`` port through the scan inputs,
repeaters and inverters to the ``scan_out`` port of the same index. The trace gives the length
and the number of inversions, one for every flop (the scan flops have only an inverted output)
and one for every inverter on the way. The testbench then holds ``scan_en`` and ``test_mode``
high, clocks ``clk`` at 100 MHz from an unknown state and drives a pseudo-random sequence into
every chain. A chain passes only when its output stays unknown for exactly its traced length,
then shows the sequence, with the traced polarity, for at least one more chain length. The
functional inputs are left open, so a path from them into a chain in shift mode shows as an
unknown bit.

The cell models are the kit's, rebuilt at run time without their timing blocks and with
10 ps from clock to output on every flop and latch. The clock tree is then zero-delay, and
no flop behind a deeper branch can take the value of the edge that it is clocked on. The
tile passed without that delay too, once, but we keep it.

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length (flops)
     - Inversions a chain
     - Result
   * - Tile (routed)
     - 4
     - 855, 855, 855, 856
     - 943, 917, 891, 888 (odd, odd, odd, even)
     - pass, traced and simulated lengths equal
   * - Top, through the tiles (placed)
     - 32 (tile k, chain j on port 4k + j)
     - 855 or 856, as in the tile
     - as in the tile
     - pass
   * - Top, own chains (placed)
     - 8 (ports 32 to 39)
     - 551 (six chains), 552 (two chains)
     - equal to the length (no inverters)
     - pass

Every scan flop of each level lies on exactly one chain (3,421 in the tile and 4,410 of the
top's own), and no plain flop is left. The longest chain at the top has 856 flops, inside the
limit of 1,000 that the check holds. No chain ends on the first stage of a synchronizer. The
top's two synchronizers (core and control reset) sit inside the own chains, and every own
chain ends on a register of the register bus. The tile has no synchronizer.

Run times, on 2 threads:

.. list-table::
   :header-rows: 1

   * - Target
     - Trace
     - Simulation
     - Whole target
   * - ``tile-scan-shift``
     - 3 s
     - 1 s (1,728 shift cycles)
     - 5 s
   * - ``top-scan-shift``
     - 6 s
     - 5 s (1,728 shift cycles, 188,000 cells)
     - 13 s
   * - ``tile-shares``, ``top-shares``
     - 3 s, 6 s
     - none
     - 3 s, 6 s

Writing the top's netlist from the placed database adds a few seconds when the database is newer
than the netlist.

Shares
------

The share check reads the same netlists. A flop counts as gated when its clock, back through
buffers and inverters, comes from a clock gate whose enable is not tied. The top is counted on
its own cells and again with its eight tiles.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - SLVT
     - Flops
     - Behind a gate
     - Result
   * - Tile, routed
     - 20,044
     - 1,533 (7.6%)
     - 3,421
     - 3,369 (98.5%)
     - pass
   * - Top, own cells, placed
     - 27,449
     - 1,463 (5.3%)
     - 4,410
     - 4,304 (97.6%)
     - pass
   * - Top with eight tiles
     - 187,801
     - 13,727 (7.3%)
     - 31,778
     - 31,256 (98.4%)
     - pass

No clock gate has a tied enable. The figures equal those of the flow's own cell counts of the
routed tile and the placed top, but for the 40 macros and tiles, which the flow counts as
cells and we leave out.

Failing runs
------------

Each check was seen to fail on a broken input::

    make tile-scan-shift-fails top-scan-shift-fails scan-chain-ends-fails shares-fails

.. list-table::
   :header-rows: 1

   * - Broken input
     - What failed
   * - Tile chain 1: a flop takes the scan input of the flop before it
     - trace: "chain 1: 2 scan stages after u_config.offset_q[14][6]", simulated length 854
       against 855
   * - Tile chain 2: one flop's scan enable tied low
     - simulation only: the output never became known, 873 of 873 bits wrong
   * - Top: the same skip in the tile netlist, in all eight tiles
     - trace of top chains 1, 5, ..., 29 behind the tile pin, each simulated at 854
   * - Top own chain 32: one flop's scan enable tied low
     - simulation: 661 of 1,177 bits wrong
   * - Small netlist with chains of three flops, one ending on ``u_reset_sync.stage1``
     - trace, with a length limit of 2: both chains too long, chain 0 ends on a synchronizer
   * - Small netlist with 4 of 10 cells in SLVT and one of three flops behind a gate that can
       close
     - shares: SLVT 40.0% and 33.3% of flops behind gates

The tied scan enable passes the trace, which follows scan inputs only, and is caught by the
simulation. The skipped flop is caught by both.

What was not checked
--------------------

* The routed top. The top ran from its placed database, which has no clock tree, so the
  top's own flops were clocked straight from ``clk``. The targets take the routed netlist
  once the top hands it off.
* Shift timing. The simulation is zero-delay. Hold and setup in shift mode are sign-off's
  timing checks on the extracted design.
* Capture, and any fault coverage. Only shift mode was run.
* The synchronizer rule is read from register names, as synthesis writes the first stage of
  the two-flop synchronizer. A synchronizer written another way would not be recognized.
* Lockup latches. Every chain runs on one clock in shift mode, so none is needed, but the
  trace does not check the clock of each stage.
