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

Top (vt-top-1)
--------------

Run vt-top-1 is ``make vt-top`` on the same commit, timed with the
recovered tile's views, and took two rounds and 1,327 s. The stage's own
timing starts at -0.500 ps, because it times the dispatch outputs against
420 ps where the top's constraints and sign-off take 380 ps, so the guard is
20 ps. Round 1 kept 13,524 swaps from SLVT to LVT and 13,162 from LVT to
RVT. Its flat guard found 5 endpoints in func and capture at SS below the
guard, all tile registers fed by the top's copy allocation
(``u_tile_7/copy_allocations_before[10]`` at 7.2 ps, ``allocates[7]`` in
``u_tile_0`` and ``u_tile_7``), and held 641 cells of their cones. Round 2
held nothing more.

.. code-block:: text

   vt: 1536 outputs disp_* timed against 420 ps
   vt: start setup -0.500 ps, hold 5.488 ps, setup guard 20.000 ps, hold floor 15.0 ps
   vt: 641 cells held by the flat guard
   vt: 28177 SLVT and LVT cells are candidates, 10 in the clock network and 1017 registers stay
   vt: pass 1 (SLVT to LVT): 13516 swaps, worst setup -0.467 ps, hold 5.488 ps, 241 s
   vt: pass 4 (LVT to RVT): 13131 swaps, worst setup -0.434 ps, hold 5.488 ps, 330 s
   vt: end setup -0.434 ps (start -0.500), hold 5.488 ps (start 5.488)
   vt: slew, capacitance and fanout violations 0 0 0 (start 0 0 0)
   vt: round 2 holds under flat timing, 641 cells held

18,921 cells changed flavor, and the top's SLVT share fell from 24.12% to
5.33%, well under the 20% target, so no further attempt was needed. The end
check passed (``make check-vt-end-top``: none of the 86 endpoints under the
guard at the start slower).

.. list-table:: Top before and after (``scripts/vt/leakage_sum.py``)
   :header-rows: 1

   * - figure
     - 1.1 (vt-leakage-1)
     - 1.2 (vt-top-1)
   * - SLVT cells
     - 17,358 (24.12%)
     - 3,834 (5.33%)
   * - LVT cells
     - 12,383
     - 12,745
   * - RVT cells
     - 42,213
     - 55,375
   * - leakage at SS from Liberty
     - 2,321.6 uW
     - 780.5 uW
   * - leakage at TT from Liberty
     - 363.1 uW
     - 103.8 uW
   * - worst setup, stage's own func timing
     - -0.500 ps
     - -0.434 ps
   * - worst hold, stage's own timing
     - 5.488 ps
     - 5.488 ps

The planted fault of the top, ``_69035_`` (``OR2x6``, SLVT) on 1.1's worst
setup path at sign-off (``dec_valid`` to ``u_input.group_src2[24]``) given
RVT in a copy of vt-top-1's DEF, fails the end check (run vt-force-3):

.. code-block:: text

   vt end check rename_top: setup -11.305 ps (start -0.500), hold 5.488 ps (start 5.488), 6 of 86 endpoints under the guard slower: FAIL, worse than its start
     u_input.group_src2[24]$_DFFE_PP_/D -11.305 ps (start 8.208)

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

Sign-off on the development build
----------------------------------

The tile's whole run signoff-vt-tile-1 (``signoff run
signoff/rename_tile_vt.toml --record`` on vt-tile-1, DEF sha256
d02362c1d652, 36 min) ends in SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       25 of 25 items passed, 123 s
   PASS  slack        45 of 45 items passed, 828 s
   PASS  bench        17 of 17 items passed, 1177 s
   PASS  gatesim      24 of 24 items passed, 1876 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 14 s
   SIGNOFF PASS rename_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

Its figures against 1.1's whole run: setup +29.202 ps (29.106), hold
+8.087 ps (8.087), 4.660 mW (4.695), leakage 0.01962 mW (0.04309), and 0
cells added, removed or moved, 0 nets rerouted and 3,255 cells resized.

The top's whole run was not made in this session. Its partial run
signoff-vt-top-p1 (``--only frozen,slack,power,goals`` on vt-top-1, DEF
67b63ca2c5a6, with the tile's report of signoff-vt-tile-1) passed
``frozen`` (25 items), ``slack`` (63 items) and ``power``, and read setup
+17.952 ps (1.1: 17.559), hold +4.417 ps (4.417), 44.01 mW (44.54) and
leakage 0.0994 mW (0.3428). Its ``goals`` check met every goal but the
locked ``bench_renamed_per_cycle``, which it could not measure without the
bench:

.. code-block:: text

   PASS  frozen       25 of 25 items passed, 230 s
   PASS  power        4 of 4 items passed, 1298 s
   PASS  slack        63 of 63 items passed, 1906 s
   ERROR goals        9 of 10 items passed, 0 s
           error bench_renamed_per_cycle: this run measured no figure bench_renamed_per_cycle

The own checks of the recovered pair (own-vt-1, ``make own-checks-vt``)
pass: flat setup +8.6 ps and hold +5.5 ps in every mode against 1.1's
floors, skew 24.0 ps in a tile and 50.3 ps over the block in every mode
and shift phase, SLVT 2.45% and 5.33%, hold buffers 1.31% and 3.04%, and
shift drop 0.402% in the tile and 1.334% (VDD) and 1.352% (VSS) in the top.

On commit 3796be0 ``make vt`` rebuilt both levels bit for bit (tile DEF
d02362c1d652, top DEF 67b63ca2c5a6), both end checks passed, the
routed-level check passed in every mode at both levels (``make
check-route-vt``), and both recovered netlists were proved equal to their
level's synthesis (``make equivalence-vt``).

Not run on 1.2 yet: the top's whole run, ``make release``, the netlist
simulations of the recovered pair (``make gatesim-vt``; the tile's
``gatesim`` item ran in its whole run), the workload IR reports
(``make reports-ir-vt``, which needs the top's whole run) and the hand-off
read-back. The rehearsal of CI on commit 12dc336 (ci-3) failed the
routed-level check of the recovered tile, which found no router report;
it now reads the start's report, since no wire changes, and passes on the
development build. CI was not rehearsed again.
