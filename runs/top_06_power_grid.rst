Top run 06: power grid against the drop budget
==============================================

The top's share of the static drop is 2.1% (locked), and the plan named it the tightest budget.
Before routing we estimated the drop of the top grid on the placement of run 05, fed from the
bump pads (16 um squares on the 50 um grid, VDD and VSS in a checkerboard, 17 of each)::

    make top-ir

Neither the tile's Liberty nor the bank's holds the power that sign-off counts, so the estimate
gives each tile a stand-in of 26.3 mW (the tile's own estimate at an input activity of 0.1,
with its gates open) and each bank 2.0 mW on top of its Liberty clock-pin energy; the top's own
cells run at an input activity of 0.1. That is 452 mW in all, some three times the plan's
1.7 W/mm2, so the figures are for comparing grids, not a sign-off value.

Each variant rebuilt the grid on the same placement:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Run 05: M5 pairs every 5.4 um, M6 every 4.32 um, M7 0.544 um, M8 and M9 1.6 um at 5.2 um
     - 2.02%
     - 1.92%
   * - M6 every 2.16 um
     - 1.75%
     - 1.82%
   * - M7 straps 1.088 um wide
     - 1.80%
     - 1.80%
   * - both
     - 1.65%
     - 1.71%
   * - both, and M5 pairs every 2.7 um
     - 1.41%
     - 1.36%
   * - all that, and M8 and M9 2.0 um wide at 6.0 um
     - 1.32%
     - 1.27%
   * - the same with the 0.544 um M7 straps
     - 1.46%
     - 1.42%
   * - the same with M6 back at 4.32 um
     - 1.69%
     - 1.52%

The worst pins were the banks' (for example ``g_tile[2].g_bank[2]`` at 266.9, 29.9 um) and
the readout clock gates in the south band's middle, and the drop sat in the rails between the
M5 pairs and in the M6 that feeds the banks' M5 straps, not in M8 and M9. Wider banks' M5
straps changed nothing. We took the second to last grid: M5 pairs every 2.7 um, M6 every
2.16 um, M8 and M9 2.0 um wide at 6.0 um, and M7 kept at 0.544 um, since M7 is the top's
highest signal layer. Widening M7 to 1.088 um is the next step, worth about 0.14 points.

Run 06 placed the design again with that grid (``make top-place``)::

    slow setup_wns_ps 52.1 setup_tns_ps 0.0 hold_wns_ps 27.4
    fast setup_wns_ps 170.4 setup_tns_ps 0.0 hold_wns_ps 3.7
    VDD worst_drop_pct 1.45 at g_tile\[1\].g_bank\[2\].u_bank.u_ram.u_macro (164.1280, 29.9040)
    VSS worst_drop_pct 1.39 at g_tile\[0\].g_bank\[0\].u_bank.u_ram.u_macro (13.2520, 29.5200)

The worst setup paths are now ``ro_ready`` into ``u_readout_control.credits_q[4]`` (+52.1 ps)
and the bank increment from ``g_tile[5].g_bank[2].u_bank.u_ram.u_macro/rdata_out[33]`` to its
``wdata_in[58]`` (+53.2 ps). The column ports still lie within 1.06 um of their tile pins, and
the floorplan check passed all 58 items. M5 power now blocks about an eighth of the M5 tracks and
M6 power about a third of M6, which routing has yet to judge; the spine's long buses (readout
chain, register bus) run on M6.

Not run: routing, and the drop at the workload's power with the tiles' own figures, which
sign-off measures.

Run 07 placed the top again once the tile level wrote its routed views, a typical one among
them (``make top-place top-ir top-early``)::

    slow setup_wns_ps 34.4 setup_tns_ps 0.0 hold_wns_ps 25.9
    fast setup_wns_ps 177.9 setup_tns_ps 0.0 hold_wns_ps -2.9
    VDD worst_drop_pct 1.49 at g_tile\[4\].g_bank\[2\].u_bank.u_ram.u_macro (472.5760, 29.9040)
    VSS worst_drop_pct 1.37 at g_tile\[7\].g_bank\[3\].u_bank.u_ram.u_macro (819.6340, 29.5200)

The worst path is the bank increment from
``g_tile[5].g_bank[2].u_bank.u_ram.u_macro/rdata_out[40]`` to its ``wdata_in[49]`` (+34.4 ps),
then ``u_frame_control.frame_count_q[1]`` to ``frame_count_q[31]`` (+35.6 ps) and
``u_readout_control.read_pointer_q[2]`` to ``u_readout_control.ro_data_q[25]`` (+39.9 ps).
The early sign-off run on this placement, with the configuration as committed, gave SIGNOFF
PARTIAL: lock, placement, exceptions, constrained and sdc passed (37,816 timed endpoints,
10 exceptions).
