Hand-off views on sign-off's extraction, one SDC file per mode and corner
========================================================================

Up to release 1.4 the hand-off's SPEF, Liberty models and SDC files came from the layout
tool's own extraction, and each mode had one SDC file, written at the slow corner. The port
budgets count from the register nearest the mean clock arrival, which the constraints pick
in the session that reads them; sign-off picks it again in each mode at each corner, on its
own extraction, in the open timer. The design review's row R2 found the hand-off's core-clock
register 4.4 ps (slow) and 7.8 ps (fast) after sign-off's picks, on sign-off's parasitics.

This run decided the change. It was made on the release 1.4 layouts (commit 585f7a9, a copy of
its clean-clone build), with the scripts of commit fc8ea46, on 4 threads::

    make -o tile-gds -o top-gds -o tile-views THREADS=4 handoff-figures
    make handoff-references

``-o`` kept the copied layouts as they were, since the moved extraction scripts change the
inputs of the top's ECO stage. The hand-off of both levels, the twelve port comparisons and the
figures took 11 min 16 s; the reference check 2 s.

What was measured first
-----------------------

Sign-off's reference registers are read from the constraints as sign-off read them
(``build/signoff/LEVEL/timing/MODE/CORNER/effective.sdc``) of the release 1.4 run.

.. list-table:: Core-clock reference register of the top, release 1.4 layout
   :header-rows: 1

   * - mode, corner
     - sign-off
     - hand-off of release 1.4
     - layout tool, sign-off's SPEF, per corner
     - open timer, sign-off's SPEF, per corner
   * - func, slow
     - ``u_readout_control.count_q[2]``
     - ``g_tile[2].g_bank[3].u_bank.s1_word_q[5]`` (one file a mode, slow corner)
     - ``u_register_bus.tile_wdata_q[2][8]``
     - same as sign-off
   * - func, typical
     - ``g_tile[0].g_bank[0].u_bank.s1_slot_q[0]``
     - as above
     - ``g_tile[5].g_lane[1].u_lane_input.enable_q``
     - same as sign-off
   * - func, fast
     - ``u_readout_control.g_entry[14].word_q[27]``
     - as above
     - ``u_frame_control.activity_q[0]``
     - same as sign-off
   * - shift, slow
     - ``g_half[0].u_readout_half_node.tile_valid_q[1]``
     - ``g_tile[6].g_bank[0].u_bank.forward_q[11]``
     - ``u_frame_control.quiet_q[2]``
     - ``u_clock_reset.tile_rst_q[5]`` with the kit's libraries; same as sign-off with the
       copies below

The func rows of the layout-tool column come from a scratch session that read the top without
the tile's views, so they show only that the layout tool's own pick differs; they were not
repeated. The shift row's comes from a session with them. The tile's hand-off
files named ``u_lane1.head_q[10]`` in both modes, where sign-off picks three different registers
at the three corners.

Two causes, both removed:

- **Extraction.** The open extractor's SPEF of the final DEF (``flow/common/extract_def.tcl``,
  which the top's ECO already times on) equals sign-off's parasitics line for line but for its
  header, at both levels. The layout tool's own extraction reads the top's trunk up to 9 ps
  apart (runs/flat_timing_04.rst). The hand-off's SPEF is now the open extractor's, and the
  Liberty models and the port comparison's layout side read it.
- **Timer and clock gates.** The pick compares arrivals to within femtoseconds, so it must be
  made in the timer that sign-off uses. In the open timer, the kit's clock gates (``ICGx*``)
  pass no rising edge where case analysis holds ``SE`` at 1, as the shift mode does: their
  output has two falling arcs from ``CLK``, one with the condition ``(ENA) + (!ENA * SE)``.
  ``check_setup -unconstrained_endpoints`` on the top in shift mode at the slow corner:

  .. list-table::
     :header-rows: 1

     * - session
       - unconstrained endpoints
     * - open timer, the kit's sequential libraries
       - 12,698
     * - open timer, copies without that one condition (``scripts/icg_liberty.py``)
       - 2: the data inputs of the two reset synchronizers' first stages
     * - layout tool, the kit's sequential libraries
       - 6: the same two, and the four unread address inputs ``axil_araddr[1:0]`` and
         ``axil_awaddr[1:0]``

  The copies are made at run time into ``build/handoff/liberty`` and read only by the SDC
  sessions. ``make handoff-liberty-fails`` shows the copy refusing a clock gate whose falling
  arc has no such condition (tests/cases/liberty_icg_unconditioned.lib).

Result
------

Every hand-off SDC file now names sign-off's register, and every port delay equals
sign-off's, at both levels in both modes at all three corners::

    REFERENCES lidar_tile 0 of 6 cases differ PASS
    REFERENCES lidar_top func slow: 9742 port delays, 0 differences; registers u_axil_slave.rdata_q[7]$_DFFE_PP_/CLK, u_readout_control.count_q[2]$_DFF_P_/CLK
    REFERENCES lidar_top func typical: 9742 port delays, 0 differences; registers g_tile[0].g_bank[0].u_bank.s1_slot_q[0]$_DFF_P_/CLK, u_axil_slave.rdata_q[24]$_DFFE_PP_/CLK
    REFERENCES lidar_top func fast: 9742 port delays, 0 differences; registers u_axil_slave.rdata_q[10]$_DFFE_PP_/CLK, u_readout_control.g_entry[14].word_q[27]$_DFF_P_/CLK
    REFERENCES lidar_top shift slow: 9742 port delays, 0 differences; registers g_half[0].u_readout_half_node.tile_valid_q[1]$_DFF_P_/CLK
    REFERENCES lidar_top shift typical: 9742 port delays, 0 differences; registers g_tile[3].g_bank[2].u_bank.s0_word_q[5]$_DFF_P_/CLK
    REFERENCES lidar_top shift fast: 9742 port delays, 0 differences; registers u_register_bus.tile_addr_q[1][1]$_DFF_P_/CLK
    REFERENCES lidar_top 0 of 6 cases differ PASS

With the release 1.4 hand-off's files in place of the new ones, the same check reports 9,742
differences in each of the top's six cases (the two one-file-a-mode registers against
sign-off's six). ``make handoff-references-fails`` holds the check to a hand-written case in
which one corner's file counts from another register (tests/cases/handoff_references).

.. list-table:: Before and after, release 1.4 layouts
   :header-rows: 1

   * - figure
     - hand-off of release 1.4
     - this run
   * - SPEF
     - layout tool's extraction
     - open extractor's, equal to sign-off's parasitics
   * - SDC files a level
     - 2 (one a mode)
     - 6 (one a mode and corner)
   * - hand-off cases naming sign-off's register, top / tile
     - 0 of 6 / 0 of 6 (by mode and corner)
     - 6 of 6 / 6 of 6
   * - port comparison, largest gap, tile / top
     - 1.8 / 1.5 ps
     - 2.0 / 1.6 ps (tolerance 3.0 ps)
   * - top insertion, slow (model, earliest-latest)
     - 281.4-391.9 ps
     - 285.8-394.0 ps
   * - top insertion, fast
     - 187.7-263.0 ps
     - 191.9-271.3 ps
   * - top minimum period, slow (estimate)
     - 687.1 ps
     - 684.0 ps
   * - tile minimum period, slow
     - 699.6 ps
     - 695.0 ps

The models now read the top's trunk as sign-off does, up to 8.3 ps later at the fast corner
than the layout tool's extraction read it. The tile's largest gap, 2.0 ps at the typical
corner, is at its scan inputs, as before (1.8 ps).

What was not done: the models are still written by the layout tool, whose timer is not
sign-off's; the port comparison holds them to the layout in that same timer, not to
sign-off's. The flow's own views (``build/tile/abstract``, ``build/tile/handoff``), which the
top's flow, sign-off and flat timing read, are unchanged.
