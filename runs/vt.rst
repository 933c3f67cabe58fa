Threshold-voltage recovery of release 1.2 (vt-tile-1, vt-top-1)
================================================================

Release 1.2 gives cells a higher threshold flavor on the routed databases
and changes nothing else. The stage is ``flow/pnr/vt_swap.tcl``, run by
``make vt`` through ``scripts/vt/recover.sh`` from the routed tile of 1.0
and then the routed ECO top of 1.1, as make rebuilds them. This record
covers the first runs on commit 52525f6, the changes that they forced, and
the development runs of the stage of commit 96224b0 (``runs/vt_start.rst``
holds the figures before the recovery).

How the stage works
-------------------

A round of the stage loads the level's start database with its extracted
wires at SS and FF and times func. It keeps a swap only when the level's
worst setup and hold, every pin whose slack the swap can change (the cell's
outputs, and those of every cell on its input and output nets) and every
endpoint within 5 ps of the guard or the hold floor keep at least the guard
(setup) or 15 ps (hold), or their slack before where that was less. Swaps
are ranked by leakage saved per ps of delay added at SS, SLVT to LVT first,
then LVT to RVT. Passes repeat until one keeps no swap. After each round
the whole block is timed flat, in func, capture and shift at SS and FF
(``flow/pnr/vt_flat_guard.tcl``). An endpoint that fell below the guard, or
below its slack before where that was lower, holds the swapped cells of the
level on and beside its worst path, and for setup those of its fan-in cone,
and the stage runs again from the start. The recovery ends when a round's
flat guard holds no more cells.

What the first runs showed
--------------------------

Three things in the plan did not hold on this design, and each changed the
stage before any result was kept.

* The layout flow's merged mode (test_mode and scan_en free, every clock
  defined) is no superset of func. With the tile recovered in that mode,
  flat timing in func read 1.8 ps on ``restore_id[2]`` to
  ``u_release_queue.tail[4]`` in ``u_tile_1``, where the merged mode read
  23.4 ps through the same cells. The stage therefore times func, the mode
  of every functional path. Capture gives every cell the same slack as
  func (run vt-slack-1), and the flat guard judges all three modes.
* The tile alone is no bound on its paths inside the top. The same kind of
  path (``restore_id[2]`` to ``u_release_queue.tail[5]``) read 24.7 ps in
  the tile alone in func and -4.7 ps flat after the first round, with the
  same cells and wires (``_43674_`` OA332x1: 47.2 ps alone, 62.4 ps flat,
  at the same slews and loads). The flat guard holds such cells, and holding
  only the worst path's cells took four rounds, each finding the next path
  of one cone, so setup offenders now hold their whole fan-in cone.
* Registers cannot change flavor without moving the port budgets' reference.
  A flavor moves a register's clock pin load (``SDFHx1`` 0.476 fF in SLVT,
  0.462 fF in LVT), the clock tree's arrivals move with it, and so does the
  register whose arrival the top's budgets take as their reference. With
  the tile's flops swapped, ``u_checkpoints.restore_kept[1]`` at the top
  lost 1.35 ps flat with no swapped cell on or beside its path. Registers
  and latches now keep their flavor (382 in the tile), which also keeps the
  trees' skew where it was. The plan counted flops among the candidates.

The first whole run of the recovered tile (signoff-vt-tile-0, on the tile
of commit 96224b0, guard 22.3 ps) then failed two items:

.. code-block:: text

   FAIL  goals        9 of 10 items passed, 0 s
           fail setup_slack_ns: 0.028862 (at least 0.029106)
   ERROR faults       0 of 1 items passed, 0 s
           error worst_path_cell_to_rvt: fails = 'goals' is not a check that can catch a fault

The stage had slowed ``copy_allocations_before[7]`` to its guard of
22.3 ps, and sign-off read that path at 28.86 ps, under 1.1's 29.11 ps. The
guard is now also at least the level's worst setup at sign-off in 1.1
(29.106 ps for the tile, 17.559 ps for the top), since sign-off has read
every path seen so far better than the stage does (6.8 ps on the tile's
worst path, 12 ps on the top's). A single swap to RVT on the worst path
leaves sign-off's slack positive, and a goal cannot be named as the check
that catches a fault, so each level's fault is caught by an own check
instead: ``make check-vt-end-tile`` and ``check-vt-end-top``
(``flow/pnr/vt_end_check.tcl``) time the recovered level from its DEF in
the stage's own timing and fail when its worst setup or hold, or any
endpoint that started under the guard, is worse than at the stage's start.
The flat guard also holds every cell of a setup offender's fan-in cone,
swapped or not, since holding only the cone's swapped cells took three
rounds on the top, each round swapping other cells of the same cone.

Tile (vt-tile-1)
----------------

Run vt-tile-1 is ``make vt-tile`` on the stage of commit c9924b8, with a
guard of 29.106 ps. It took three rounds and 455 s. Round 1 kept 1,769
swaps from SLVT to LVT and 2,975 from LVT to RVT; its flat guard found 57
endpoints in func and capture at SS below the guard, ``copy_allocations_before``
and the dispatch outputs among them, and held 1,668 cells. Round 2 held 753
more for 3 endpoints, and round 3 kept 1,471 and 2,767 swaps and held
nothing more. Each pass took at most 83 s.

.. code-block:: text

   vt: start setup 22.316 ps, hold 8.230 ps, setup guard 29.106 ps, hold floor 15.0 ps
   vt: 2421 cells held by the flat guard
   vt: 5374 SLVT and LVT cells are candidates, 2 in the clock network and 382 registers stay
   vt: pass 1 (SLVT to LVT): 1471 swaps, worst setup 22.316 ps, hold 8.230 ps, 24 s
   vt: pass 3 (LVT to RVT): 2753 swaps, worst setup 22.316 ps, hold 8.230 ps, 75 s
   vt: end setup 22.316 ps (start 22.316), hold 8.230 ps (start 8.230)
   vt: slew, capacitance and fanout violations 0 0 0 (start 0 0 0)
   vt: round 3 holds under flat timing, 2421 cells held

3,255 cells changed flavor. Flat timing with the recovered tile inside the
ECO top (``make vt-tile-flat``) passed every mode and corner against 1.1's
floors, with 8.1 ps of setup in func and capture at SS and 5.5 ps of hold
at FF, as in 1.1, and the end check passed (``make check-vt-end-tile``:
none of the 11 endpoints under the guard at the start slower).

.. list-table:: Tile before and after (``scripts/vt/leakage_sum.py``)
   :header-rows: 1

   * - figure
     - 1.1 (vt-leakage-1)
     - 1.2 (vt-tile-1)
   * - SLVT cells
     - 2,274 (6.95%)
     - 803 (2.45%)
   * - LVT cells
     - 4,391
     - 3,095
   * - RVT cells
     - 26,065
     - 28,832
   * - leakage at SS from Liberty
     - 328.5 uW
     - 177.3 uW
   * - leakage at TT from Liberty
     - 45.26 uW
     - 20.57 uW
   * - worst setup, stage's own func timing
     - 22.316 ps
     - 22.316 ps
   * - worst hold, stage's own timing
     - 8.230 ps
     - 8.230 ps

The stage stops on a bad input
------------------------------

With ``FORCE_SWAP=remap3422``, an SLVT ``XOR2x1`` on the tile's worst setup
path (``grp_cluster[6]`` to ``producer_local[4]``), and the held list of
vt-tile-1, the stage gave that cell RVT after its passes and stopped with
exit status 1 (run vt-force-1, on the stage of commit 96224b0, log
``build/vt_force/rename_tile/stage.log``). The end check of commit c9924b8
failed on the same cell planted in a copy of vt-tile-1's DEF (run
vt-force-2, exit status 1), which is the tile's ``[[fault]]``:

.. code-block:: text

   vt: planted swap of remap3422 from XOR2x1_ASAP7_75t_SL to XOR2x1_ASAP7_75t_R
   vt: end setup 4.625 ps (start 22.316), hold 8.230 ps (start 8.230)
   Error: vt_swap.tcl, 405 vt: the level ends worse than it started

   vt end check rename_tile: setup 4.771 ps (start 22.316), hold 8.230 ps (start 8.230), 2 of 11 endpoints under the guard slower: FAIL, worse than its start
     producer_local[4]$_SDFF_PP0_/D 4.771 ps (start 22.364)
     producer_local[7]$_SDFF_PP0_/D 10.291 ps (start 27.883)
