Equivalence 01: routed tile and routed top against the RTL
==========================================================

Each level's last netlist was proved equal to its RTL with the equivalence targets of the make
include in tools/, on 2 threads with a wall budget of 1,200 s a run. The tile netlist is the
flow's own routed netlist (``6_final.v``). The top had routed by then, and its netlist was
written from ``5_route.odb``. Before those existed, both synthesized netlists were proved the
same way.

What is compared
----------------

* The reference is the RTL of each level read as written. At the top the tiles and the
  histogram banks are boxes of their Liberty views, so the top's own logic is compared together
  with every pin of the 8 tiles and 32 banks.
* Registers are free, not paired by name, and the candidate must act as some power-up state of
  the RTL (one-way replacement). No reset is assumed.
* ``scan_en`` is held at 0. The scan outputs leave both designs, because the RTL ties them low
  and the layout stitches the chains onto them. ``test_mode`` stays free, so the test-mode
  reset bypass at the top and the root gate force in the tile are compared.
* ``clk`` is the only clock. The control clock and every gated clock come from the same
  library clock gates in both designs. The guard against clock and reset pulses was on and
  held, but it is a best-effort guard and no crossing check.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and netlist
     - Result
     - Compare points
     - Check
     - Whole target
   * - tile, synthesized
     - equivalent
     - 126 (66 outputs, 3,441 registers)
     - 7.1 s
     - 
   * - tile, routed (``6_final.v``)
     - equivalent
     - 126 (66 outputs, 3,441 registers)
     - 12.1 s
     - 13.3 s
   * - top, synthesized
     - equivalent
     - 10,529 (236 outputs, 9,864 box pins, 4,553 registers)
     - 6.1 s
     - 
   * - top, routed (from ``5_route.odb``)
     - equivalent
     - 10,529
     - 13.6 s
     - 16.4 s
   * - tile, routed, ``col_grant[0]`` and ``[1]`` exchanged
     - not equivalent, difference at ``col_grant[0]``
     - 126
     - 6.6 s
     - 8.0 s
   * - top, routed, ``col_grant[0]`` and ``[1]`` exchanged
     - not equivalent, difference at ``col_grant[0]``
     - 10,529
     - 6.8 s
     - 9.7 s

The synthesized runs used 4 threads, the others 2. The miswired copies come from
``tests/cases/netlist_swapped_grants.tcl``.

A first broken case swapped the A1 and B inputs of one AO21 in the tile's strobe capture logic.
It ended with no answer after 593 s, with 2,738 registers that differed but no trace to a port.
A second try with the reset named (``rst_n`` low for 8 cycles) was still searching at 900 s and
was stopped. No answer counts as a failure, so the check did fail on that netlist, but it
named no difference. The demonstration therefore miswires two ports, which is found in seconds.

Not checked
-----------

* Scan shift itself (``scan_en`` = 1) and the chain order, which the scan shift simulation covers.
* The tiles' and banks' contents at the top level, which are only pins there. The tile is
  proved at its own level, and the bank is the kit's model.
* Clock-domain crossings and glitches on gated clocks, which sign-off checks.
* A deep logic fault can end in no answer within the budget rather than a difference, as above.
