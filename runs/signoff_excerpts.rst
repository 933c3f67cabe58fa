Sign-off excerpts
=================

Short excerpts of the sign-off command's reports from a rehearsal of
``make ci`` on a clean clone of commit 3e65678 (29 minutes, "ci: 7 passed,
0 failed"). Only ``--only`` and ``--early`` runs have been made, so every
verdict is PARTIAL and nothing is signed off. The lock check was not
applicable in that clone, which had no locked limits beside it; it passes in
the working tree (``signoff lock``).

Function, ``--only lock,design,bench,mutants``
----------------------------------------------

.. code-block:: text

   rename_tile
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 432 s
   PASS  mutants      2 of 2 items passed, 698 s
   figures: bench_renamed_per_cycle=8 bench_workload_start_ns=141.37
            bench_workload_end_ns=426.97 bench_cycles=1508
            bench_two_branch_renamed_per_cycle=8

   rename_top
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 1434 s

Early checks on the placed DEFs, ``--early build/LEVEL/2_place.def``
--------------------------------------------------------------------

.. code-block:: text

   rename_tile
   PASS  placement    2 of 2 items passed, 10 s
   PASS  exceptions   3 of 3 items passed, 1273 s
   PASS  constrained  26 of 26 items passed, 1273 s
   PASS  sdc          31 of 31 items passed, 1275 s
   figures: timed_endpoints=32628 exceptions=14 excepted_endpoints=1814

   rename_top
   PASS  placement    2 of 2 items passed, 30 s
   PASS  exceptions   3 of 3 items passed, 1535 s
   PASS  sdc          31 of 31 items passed, 1544 s
   PASS  constrained  26 of 26 items passed, 1551 s
   figures: timed_endpoints=69996 exceptions=19 excepted_endpoints=1522

Power grid, ``--only grid`` on the placed levels of commit 1791026
------------------------------------------------------------------

.. code-block:: text

   rename_tile  grid  7 of 8 items passed, 47 s
   rename_top   grid  7 of 8 items passed, 168 s

The one failing item at each level was the pending row for the grid, which
had nothing left under it; the rows were removed.
