Power run 02: the three cases on the final top
==============================================

Power run 01 rested on the top's route-stage database of 10:10. This run repeats every case
on the final top of the frozen RTL (final database of 18:46, the layout of sign-off run
top-09, its wires extracted in the power session) and the routed tile of run tile-07, at the
typical corner, on 2 threads::

    make power-reports THREADS=2

A first attempt at 18:23 reported the figures of run 01 again: ``power-reports`` ran the cases
on the snapshot of the databases left from run 01 and never took a new one. The target now
takes the snapshot first, and ``build/power/databases.txt`` names the final top of 18:46.

.. list-table:: Standard-cell power (typical corner), mW
   :header-rows: 1

   * - case
     - top cells
     - eight tiles
     - standard cells
     - of full load
     - limit
     - run 01
     - banks (estimate)
   * - full load
     - 12.58
     - 76.48
     - 89.06
     - 100%
     -
     - 89.05
     - 124.69
   * - one tile (tile 3)
     - 3.53
     - 12.73
     - 16.26
     - 18.25%
     - 30%
     - 18.44%
     - 19.11
   * - idle
     - 1.90
     - 3.60
     - 5.49
     - 6.17%
     - 15%
     - 6.38%
     - 4.12
   * - idle, ambient strobes
     - 1.90
     - 3.62
     - 5.53
     - 6.20%
     - 15%
     - 6.42%
     - 4.12

::

    PASS one_tile 18.25% of full-load standard-cell power, limit 30.0%
    PASS idle 6.17% of full-load standard-cell power, limit 15.0%
    PASS idle_ambient 6.20% of full-load standard-cell power, limit 15.0%

The tiles' figures are unchanged, as their layout is. The top's own idle power fell from 2.09
to 1.90 mW, and its full-load power is the same to 0.01 mW. Bank power comes from the
typical-only macro view and is an estimate. Gate-level runs took 192 s (idle, ambient) to
784 s (full load) on one thread each. What run 01 lists as not covered holds here too, except
that the top is now its final database. The check still fails on the idle activity with every
clock gate held open (``make power-ratios-fails``)::

    FAIL idle 97.59% of full-load standard-cell power, limit 15.0%
