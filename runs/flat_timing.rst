Flat timing of the routed top
=============================

The top is timed with its tiles as Liberty views, so its own slack leaves out every path
inside a tile and reads the tile ports through a model. We timed the routed top flat instead,
with all eight tiles as their routed netlists and parasitics, at both modes and both corners,
on 2 threads::

    make flat-timing
    make flat-timing-fails

Each mode and corner is one session of the layout tool. It reads the kit's RVT, LVT and SLVT
libraries of the corner and the bank's typical view, links the top's routed netlist with the
tile's netlist from its sign-off run, reads the top's SPEF and the tile's SPEF once for each
copy (``read_spef -path``), and then the mode's constraints with their 5% derates and the
bank's 10%. Clocks are propagated and port budgets count from the mean clock arrival, as in
sign-off. The session fails when fewer than eight tile copies are linked flat or a file is
missing.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Part
     - Source
   * - Top netlist and SPEF
     - Extracted in the first session from the routed database of 12:44 (copied first), with
       the kit's extraction rules and the platform's via resistances
   * - Tile netlist and SPEF
     - The tile's sign-off layout and parasitics of 10:10 (its SS and FF files are the same,
       since the kit has one RC corner)
   * - Constraints
     - The top's functional mode with its case settings, and its shift mode

The top had no SPEF of its own, because no hand-off views or whole sign-off run of the routed
top existed yet, so it was extracted in the session. The extraction does not reach the timer
by itself, so it goes through a SPEF file. The tool's ``read_spef -path`` found no instance
whose name holds brackets (STA-0276 for ``g_tile[0].u_tile``, with or without escapes), so the
extraction session renames the copies to ``g_tile_0_u_tile`` and so on before it writes the
netlist and SPEF. Timing names in the reports follow that renaming.

Results
-------

A session took about 27 s and 1 GB for 1,066,654 instances (fill included), 160,352 of them in
the tiles::

    FLAT func SS setup_wns_ps 19.0 hold_wns_ps 16.9 PASS
    FLAT func FF setup_wns_ps 162.6 hold_wns_ps 4.8 PASS
    FLAT shift SS setup_wns_ps 4466.4 hold_wns_ps 16.9 PASS
    FLAT shift FF setup_wns_ps 5254.1 hold_wns_ps 4.8 PASS

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - Check
     - Tile sign-off
     - Top alone (routed, tile views)
     - Flat
   * - Setup, SS, functional
     - +17.4
     - +8.5
     - +19.0
   * - Hold, FF, functional
     - +7.2
     - +9.6
     - +4.8
   * - Hold, SS, functional
     -
     - +16.9
     - +16.9
   * - Setup, FF, functional
     -
     - +155.4
     - +162.6

The worst setup path flat lies inside every tile, from the offset registers to the range
difference of column 9, at +19.0 ps against +17.4 ps alone. The tile's own port budgets
are gone in the flat run, and its clock now comes from the top's tree. The top's own worst
path (``ro_ready`` to the readout credits, +8.5 ps with the tile views) is not among the worst
flat, because the mean clock arrival that the port budgets count from is now taken over the
tiles' registers as well.

The worst hold flat is at the boundary, from the column inputs to the tiles' capture
registers (``col_row[1066]`` into tile 7, +4.8 ps at FF). The input counts from the mean
arrival (228 ps), and the capture register's clock comes 37 ps later. That is 2.4 ps under the
tile's own hold slack and 4.8 ps under the top's, in line with the 4 to 6 ps that flat timing
is known to lose inside a block. Hold at SS (+16.9 ps) is the same register-bus path as in the
top's own run.

The failing case shortens the core clock by 10% (``tests/cases/flat_short_period.sdc``, 642.6
ps). The functional mode at SS then loses the 71.4 ps and fails::

    FLAT func SS setup_wns_ps -52.4 hold_wns_ps 16.9 FAIL

Not covered
-----------

- The top's SPEF is our own extraction of a flow database, not a sign-off one; the top has no
  whole sign-off run yet. Figures must be repeated on the final layout and the top's hand-off
  SPEF once they exist.
- The bank is timed by its typical view with 10% derates only, so paths through the banks are
  estimates.
- 213 drivers stay without parasitics after both files are read. Of these, 203 are tie cells
  and 10 are top buffers whose outputs have no load (two clock buffers of the tree,
  ``clkbuf_11_0__f_clk`` among them, and eight ``wire`` buffers), so no path runs through
  them. The unloaded buffers are left for the top's layout to remove.
- ``check_setup`` reports the two reset inputs without an input delay (they carry a maximum
  delay instead) and six unconstrained endpoints: ``axil_araddr[1:0]``, ``axil_awaddr[1:0]``
  and the first stage of both reset synchronizers. These come from the top's constraints and
  are the same in both modes.
- Only the worst slack of each mode and corner is judged. TNS and the 20 worst paths per group
  are written beside the logs but not compared with either level.
- The tile inputs are those of its sign-off run of 10:10. The tile's hand-off netlist of 09:30,
  from which the top's views came, holds the same cells, but its SPEF comes from another
  extraction and was not used.
