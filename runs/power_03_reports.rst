Power run 03: tables by level, tile and group
=============================================

The hand-over asks for idle, partial and full-load power reports. Runs 01 and 02 gave one
total a level and the two ratios. This run adds the tables by level, by tile instance and by
group, and repeats every case on the final top of commit 1680283 (the layout of run top-09,
rebuilt, its wires extracted in the power session) and the routed tile of run tile-07, at the
typical corner::

    make -j2 power-reports THREADS=1

Each gate-level run and each power session ran on one thread, two at a time. The target now
also writes ``build/power/tables.txt``, and the static drop at 1.25 times full-load power,
which has a record of its own.

While building the tables we found that the top's standard-cell figure took the tile
abstracts' own power along (0.12 mW at full load, from the pin energy of the tile's typical
view), which the tile sessions count already. The top session now takes the whole macro
group off, banks and tile abstracts, and a table check fails where the groups of a level do
not add up to its total.

.. list-table:: Standard-cell power by level (typical corner), mW
   :header-rows: 1

   * - case
     - top cells, run 02
     - top cells
     - eight tiles
     - standard cells
     - of full load
     - limit
     - banks (estimate)
   * - full load
     - 12.58
     - 12.46
     - 76.48
     - 88.93
     - 100%
     -
     - 124.69
   * - one tile (tile 3)
     - 3.53
     - 3.51
     - 12.73
     - 16.24
     - 18.26%
     - 30%
     - 19.11
   * - idle
     - 1.90
     - 1.89
     - 3.60
     - 5.49
     - 6.17%
     - 15%
     - 4.12
   * - idle, ambient strobes
     - 1.90
     - 1.90
     - 3.62
     - 5.52
     - 6.21%
     - 15%
     - 4.12

.. list-table:: Standard-cell power by group, all levels, mW
   :header-rows: 1

   * - case
     - clock tree (buffers and gates)
     - registers
     - logic
     - standard cells
     - macros (estimate)
   * - full load
     - 22.85 (top 3.53, tiles 19.32)
     - 48.51 (3.42, 45.09)
     - 17.58 (5.51, 12.07)
     - 88.93
     - 124.69
   * - one tile
     - 6.74 (2.00, 4.75)
     - 7.15 (0.78, 6.38)
     - 2.34 (0.74, 1.60)
     - 16.24
     - 19.11
   * - idle
     - 4.25 (1.61, 2.64)
     - 1.02 (0.20, 0.82)
     - 0.22 (0.09, 0.14)
     - 5.49
     - 4.12

Registers count their own clock pins, so at full load they hold more than half of the
standard-cell power. In idle the clock trunk up to the closed gates is three quarters of it.

.. list-table:: Standard-cell power by tile instance, mW (banks of the tile, estimate, in brackets)
   :header-rows: 1

   * - tile
     - full load
     - one tile
     - idle
   * - 0
     - 9.41 (15.58)
     - 0.45
     - 0.45
   * - 1
     - 9.60 (15.58)
     - 0.45
     - 0.45
   * - 2
     - 9.62 (15.59)
     - 0.66
     - 0.45
   * - 3
     - 9.61 (15.59)
     - 9.18 (15.50)
     - 0.45
   * - 4
     - 9.63 (15.60)
     - 0.65
     - 0.45
   * - 5
     - 9.61 (15.58)
     - 0.45
     - 0.45
   * - 6
     - 9.59 (15.58)
     - 0.45
     - 0.45
   * - 7
     - 9.41 (15.58)
     - 0.45
     - 0.45

The edge tiles 0 and 7 draw 0.2 mW less at full load, in their clock trees (2.37 against
2.43 mW), since the outer neighbor slot has its inputs tied low. In the one-tile case tiles 2
and 4 draw 0.21 mW more than the others, from tile 3's edge strobes, as in run 01. Each tile
instance has its own report in ``build/power/CASE/tile_N.rpt``.

::

    PASS one_tile 18.26% of full-load standard-cell power, limit 30.0%
    PASS idle 6.17% of full-load standard-cell power, limit 15.0%
    PASS idle_ambient 6.21% of full-load standard-cell power, limit 15.0%

The ratios moved by 0.01 points against run 02, from the tile abstracts alone. The check
still fails on the idle activity with every clock gate held open
(``make power-ratios-fails``)::

    FAIL idle 97.73% of full-load standard-cell power, limit 15.0%

Gate-level runs took 89 s (one tile) to 302 s (full load). Activity covers 100% of the pins
at both levels in every case. What runs 01 and 02 list as not covered holds here too: glitches
are not counted, the tiles' output nets are counted once at the tile's SDC load and once at
the top's wires, and bank power rests on the typical-only macro view. Only the typical corner
was run.
