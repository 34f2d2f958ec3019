COLS_PER_TILE: elaboration stops at an unsupported size
=======================================================

The design review found that 12 columns a tile build a wrong top. Lane 0 then carries local
columns 0 to 5 and lane 1 columns 6 to 11, while bank 1 holds columns 4 to 7 and is fed by
lane 0 alone, so the events of columns 6 and 7 never reach it. The package accepted any value,
and its comment listed 12 as allowed.

Fix
---

``lidar_tile`` and ``lidar_top`` each hold a generate branch that is built only when
``COLS_PER_TILE`` is neither 8 nor 16. It holds a ``$fatal`` that names the value and an
instance of a module that does not exist. In a trial on the top with the ``$fatal`` alone,
synthesis and the slang elaborator stopped on it. Verilator with warnings not fatal, as the
sign-off command builds the bench, reports ``$fatal`` as a warning and builds on, so the
missing module is there to stop it too.
At 8 and 16 the branch is empty, and no cell changes. The RTL change is commit 8a9c9c8.

The sign-off design check accepts the branch::

    rtl/system_tasks    pass  0 system tasks outside assertions
    rtl/tool_switches   pass  0 places where one tool reads other code than another, assertions aside

What was run
------------

All on the RTL of 8a9c9c8, on 2 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/lidar_top.toml --only lock,design,bench -j 2``
     - design 14 of 14 items (14 s), bench 15 of 15 (58 s), lock not applicable in this checkout
   * - ``signoff run signoff/lidar_tile.toml --only lock,design,bench -j 2``
     - design 14 of 14 items (13 s), bench 15 of 15 (55 s), lock not applicable in this checkout
   * - ``make tile-synth top-synth THREADS=2``, before and after
     - both netlists byte-identical (tile 16,725 cells, top 14,901 cells of its own)
   * - ``make column-sizes``
     - both levels elaborate at 8 and at 16 columns (15 s)
   * - ``make column-sizes-fails``
     - both levels stop at 12 columns on their own check (3 s)
   * - synthesis of each level at 12 columns, from the same package copy
     - stops at the ``$fatal`` and the missing module of that level
   * - Verilator lint at 12 and 16, warnings not fatal
     - 12 stops on the missing module at both levels, 16 passes
   * - ``make tile-equivalence top-equivalence`` on the synthesized netlists
     - tile equivalent (126 compare points), top equivalent (10,529)
   * - ``make tile-equivalence-fails top-equivalence-fails``
     - both swapped-grant netlists found not equivalent, as they must be
   * - ``make xcheck``
     - ``XCHECK PASS``

The netlists compared before and after the change:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - After
   * - tile, synthesized
     - 16,725 cells, MD5 c6bc1036...
     - 16,725 cells, MD5 c6bc1036...
   * - top, synthesized, tile as a box
     - 14,901 cells, MD5 05fd992d...
     - 14,901 cells, MD5 05fd992d...

The top was synthesized against the same tile abstract both times.

Elaboration at each size
------------------------

``COLS_PER_TILE`` is a package constant, and no parameter override reaches it (Verilator
refuses ``-GCOLS_PER_TILE=12``, since no top has such a parameter). ``make column-sizes`` therefore
elaborates each level from a copy of the package under ``build/sizes/`` with the value set,
and fails when the copy does not hold the value. Kit cells are boxes of their Liberty views.
At 12 the log of the top reads::

    rtl/tile/lidar_tile.sv:56:5: error: $fatal encountered: COLS_PER_TILE is 12, only 8 and 16 are supported
    rtl/tile/lidar_tile.sv:57:5: error: unknown module 'cols_per_tile_must_be_8_or_16'
    rtl/top/lidar_top.sv:59:5: error: $fatal encountered: COLS_PER_TILE is 12, only 8 and 16 are supported
    rtl/top/lidar_top.sv:60:5: error: unknown module 'cols_per_tile_must_be_8_or_16'

``make column-sizes-fails`` passes only when each level stops with the message from its own
file. With the top's branch disabled by hand (not committed), it failed as it must::

    column-sizes-fails: lidar_top stopped at 12 columns, but not on its own size check

What was not run
----------------

* The flow past synthesis, since no cell changed.
* Coverage and mutants, which the unchanged logic does not move.
* The lock check, which had no lock to compare against in this checkout.
* The CI graph was only resolved, with ``make -n ci STAMP=true`` (the stamp override keeps
  the dry run from recording stages as done). Every step resolved but the two scan steps,
  which need the placed databases that this build does not hold.
