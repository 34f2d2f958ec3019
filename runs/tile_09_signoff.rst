Tile run 09: whole sign-off on the frozen RTL
=============================================

The top RTL change 203c6cd (the stream's last-word flag) came after the tile's SIGNOFF PASS
of run 08. The tile's netlist and layout do not contain that file, but the tile is tested
where it stands, in the top's bench, so the top's levels check wants a tile run on the same
RTL. The routed tile of run 07 (unchanged GDS) went through every check again, on 8 cores,
with the record written in the same run::

    make tile-signoff THREADS=8 SIGNOFF_FLAGS=--record

The run took 17 minutes (31 at 4 cores in run 08). Every figure written to
``runs/signoff.csv`` equals run 08's, so the file is unchanged.

::

    PASS  slack        30 of 30 items passed, 129 s
    PASS  ir           2 of 2 items passed, 912 s
    PASS  drc          3 of 3 items passed, 923 s
            note: 22138 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1005 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lidar_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (RTL 4cc3796)
     - Run 09 (RTL 203c6cd, frozen)
   * - Setup slack, worst mode and corner
     - +17.4 ps
     - +17.4 ps
   * - Hold slack, worst mode and corner
     - +7.2 ps
     - +7.2 ps
   * - Clock skew / latency
     - 9.3 ps / 196.8 ps
     - 9.3 ps / 196.8 ps
   * - Static IR drop
     - 0.208%
     - 0.208%
   * - Utilization (taps included)
     - 66.1%
     - 66.1%
   * - Line / branch coverage
     - 99.3% / 97.1%
     - 99.3% / 97.1%
   * - Mutants caught, all / control
     - 86.7% / 100%
     - 86.7% / 100%

The four surviving mutants are those of run 08: a constant bit of the write address of
``u_counters.count_q`` and of ``u_counters.increment_q`` inverted, row bit [0] of one
column's binning register held at 1, and bit 4 of the configuration address held at 0 in
the counter index, a bit that is 0 at every counter address (0x20 to 0x2F). No new test
was written for them in this run.
