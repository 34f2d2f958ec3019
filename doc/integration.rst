Integration notes
=================

``lidar_top`` is the photon-event front end and histogram memory of the logic die. It
takes the 128 columns of the column converter bank on its north edge, returns a
recharge grant for each strobe, builds one range histogram per macropixel during an
acquisition, and streams the histogram out on its south edge. Software sets it up
through an AXI4-Lite slave. The block is a hard macro in ASAP7 and contains its
clock tree, power grid and bump plan.

These notes are for the chip team that places the block. Port behaviour, registers and
resets are given in the interface specification, and the floorplan, clocking and
budgets in the design plan.

Instantiation
-------------

The block is instantiated as ``lidar_top`` with no parameters. Its sizes come from the
package ``lidar_pkg`` (16 columns a tile, 8 tiles), and neither level may be
overridden at an instance. For RTL simulation the file list is the package, the
wrappers ``clock_gate``, ``sync_2ff`` and ``hist_ram``, the macro model, the tile RTL
and the top RTL, all under ``rtl/``. For the layout the block is used through its hand-off
views.

.. list-table:: Port groups of ``lidar_top``
   :header-rows: 1

   * - group
     - edge
     - clock
     - connect to
     - specified in the interface specification, section
   * - ``col_strobe``, ``col_coarse``, ``col_fine``, ``col_row``, ``col_grant``
     - north
     - ``clk_core``
     - column converter bank, in column order
     - Column protocol
   * - ``frame_start``
     - south
     - ``clk_core``
     - frame timer of the sensor
     - Frame control
   * - ``ro_valid``, ``ro_data``, ``ro_last``, ``ro_ready``
     - south
     - ``clk_core``
     - histogram sink
     - Readout stream
   * - ``axil_``
     - south
     - ``clk_ctrl``
     - AXI4-Lite master
     - Control port (AXI4-Lite)
   * - ``ctrl_phase``
     - south
     - ``clk_core``
     - clock enable of the AXI4-Lite master
     - Control port (AXI4-Lite)
   * - ``clk``, ``rst_core_n``, ``rst_ctrl_n``
     - south
     - none
     - chip clock and reset controller
     - Clocks, resets and modes
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - ``clk_shift``
     - chip test controller
     - Clocks, resets and modes

Clocks
------

The block has one clock pin, ``clk``. In function it carries the core clock, and in
scan shift the shift clock, at the periods of the interface specification, section
Clocks, resets and modes. The control clock ``clk_ctrl`` is made
inside the block by a clock gate that passes every second core edge, so no second
clock is brought in and there is no crossing to constrain at the chip level.

The clock enters at the middle of the south edge. The insertion delay of the block is
given by its Liberty view at each corner.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are active low and asynchronous at the pins, and are
synchronized inside. They may come from any source and may overlap in any way. Hold
each low for at least the minimum length of the interface specification, section
Clocks, resets and modes, counted in core cycles with the clock running. A reset
applied while the clock is stopped has no effect until the clock runs.

After a core reset the block clears its histogram memory before it takes a frame.
Software should poll ``STATUS.CORE_READY`` before the first configuration write.

Tie-offs
--------

- ``scan_en`` and ``test_mode`` are tied low in functional use. The test controller
  drives both high for scan shift only.
- ``scan_in`` may be tied low where a chip has no scan. ``scan_out`` may then be left
  open.
- Every other input must be driven. ``ro_ready`` held high takes words as fast as the
  block offers them.

AXI4-Lite master
----------------

The master runs on the core clock and uses ``ctrl_phase`` as its clock enable. It
drives and samples the ``axil_`` signals only at the end of a core cycle in which
``ctrl_phase`` is high, which are the edges of ``clk_ctrl``. ``ctrl_phase`` is low
while a control reset holds the control clock, and the master should neither count
cycles nor time out while it is low. The handshake rules, the register map and the error
responses are in the interface specification, sections Control port (AXI4-Lite) and
Register map.

A master on a slower or unrelated clock needs a synchronizing bridge, which is
outside the block.

Stream port
-----------

The stream port is a valid/ready interface on the core clock. A frame is a fixed
number of 64-bit words in a fixed order, with ``ro_last`` on the last. The sink may
stall at any time without loss, but an acquisition does not start until the previous
frame has been read out, so a sink that stalls for long delays the next frame. Word
order, word contents and frame length are in the interface specification, section
Readout stream.

Port timing
-----------

The block is timed against external delays given as shares of the clock period at each
port, listed in the design plan, section Timing budgets. The chip must deliver inputs
and take outputs within those shares, counted from the mean clock arrival at the block
registers. Each port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.
Minimum delays are 0, so the block needs no minimum delay from the chip wiring.

Hand-off views
--------------

Each level is delivered as the views below, written by make from a clean checkout.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - ``lidar_top``
     - ``lidar_tile``
   * - GDS
     - merged layout, tiles and macros included
     - layout of the tile
   * - LEF
     - abstract with pins and supply pins
     - abstract with pins on M5 and supply pins on M6
   * - Liberty
     - slow and fast timing views, written one corner a session
     - slow and fast timing views, written one corner a session
   * - netlist
     - routed Verilog netlist
     - routed Verilog netlist
   * - SPEF
     - parasitics at the slow and fast corners
     - parasitics at the slow and fast corners
   * - SDC
     - one file per mode, ``func`` and ``shift``
     - one file per mode, ``func`` and ``shift``

The Makefile target that writes the full set into ``build/handoff/``, one folder a
level, is not written yet. Today make writes only the LEF and the slow and fast
Liberty views of the placed tile, into ``build/tile/abstract/`` (``make
tile-abstract``). The constraint files of each mode stand in ``flow/<level>/constraints/``.

Power pins and bumps
--------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. They are fed from bumps
on a 50 um grid over the whole block, VDD and VSS in a checkerboard, landing on pads
on M9. M8 and M9 inside the block carry power only. The chip must place its bumps on
that grid, over the block, and feed each pad. Bump positions and strap layers are in
the design plan, section Power grid and bumps.

The static IR drop of the block is budgeted at 2.4% per rail at workload power,
counted from the bump pads. Drop in the chip outside the pads adds to that.

What is estimated
-----------------

- Histogram macro power is taken from the Liberty view of ``fakeregfile_128x64``,
  which has a typical corner only. Every power figure that includes the macros is an
  estimate, and the power reports list macro power apart.
- Macro timing also rests on that typical view, derated by 10% at the slow and fast
  corners.
- Cell counts, areas and the die size in the design plan are planned figures, to be
  replaced by measured ones.

Status
------

The block is at the trial-netlist stage. Sign-off has not run at either level, and no
figure in these notes has been measured on a routed layout. The block is not signed
off, and the hand-off views are not yet for tape-out use.
