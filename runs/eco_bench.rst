Bench of release 1.1
====================

Release 1.1 keeps ``dec_ready`` high after a restore that names no live
branch, and keeps a group transferred in the RS0 cycle of a live restore.
The bench change is ``eco/bench.patch`` (``tb/`` and ``model/``), which
applies to a copy of the frozen sources next to ``eco/rtl.patch``. The
frozen bench still judges the frozen RTL unchanged.

What the patch checks
---------------------

The model now predicts ``dec_ready`` in every cycle from the rules in
interface section "Decode ready". It follows RN0, the skid and RN2 from the
transfers and learns whether RN2 finished its group from the dispatch
outputs three cycles later. Around a live restore those outputs are hidden,
so the model keeps every state that the later values of ``dec_ready`` agree
with, and fails a cycle in which none agrees. While a write of ``CTRL`` is on
the ring, ``hold`` may take its new value in any cycle, and both values are
allowed. The check starts at the first rise of ``dec_ready`` after each core
reset, and every run prints how many cycles it judged. The skid's ready
timing, which the 1.0 bench did not cover, is part of it. The old check that
``dec_ready`` is low in both cycles after a live restore is now a check of
the second cycle only. A group transferred in an RS0 cycle may reach
dispatch one cycle late, when it waited in the skid.

Three runs are new. Each offers a group in every cycle.

``+test=dead_restores``
    restores that name no live branch: a free checkpoint, the other
    generation, a cleared slot, a restore one cycle after the release of
    its branch, and a second restore one and two cycles after a live one
    that freed its checkpoint. ``dec_ready`` must stay high and the groups
    of the restore's cycle and the next must be taken.
``+test=restore_transfer``
    live restores with a group transferred in the RS0 cycle: with RN0
    moving on (first dispatch 6 cycles after the restore), a restore and a
    release of the same branch in one cycle (live, with the checkpoint kept
    for its earlier branch), and with RN0 held by a group that RN2 renames
    in two parts, so that the RS0 group goes into the skid (first dispatch
    7 cycles after). ``dec_ready`` must be high in t+1, low in t+2 and high
    in t+3.
``+test=dead_mix``
    the workload with a restore that names no live branch in every third
    cycle (a branch released in the cycle before, a pending branch with the
    other generation, a free checkpoint in turn), measured over 300 cycles
    like the workload.

Runs
----

All runs used the sign-off command's bench check (``signoff run
signoff/rename_top.toml --only bench -j 4``) in a copy of the sources of
commit 50bdcbe with the patches applied. In those copies the three new
tests were added to three existing lists, which keeps the bench at twelve
runs: ``+test=branches,mixed,dead_mix``, ``+test=generation,meetings,dead_restores``
and ``+test=restores,slots,restore_transfer``.

With both patches, all 17 items passed (169 s with the build, 16.2 s of
simulation). The model judged ``dec_ready`` in 70 000 cycles over the twelve
runs with no miss. The new runs printed::

    dead_mix: the workload with 100 restores that name no live branch in 300 cycles
    FIGURE dead_mix_renamed_per_cycle 8.000
    restore_transfer: live restore, RN0 moves on in cycle 3456, first dispatch 6 cycles later
    restore_transfer: restore and release of one branch in cycle 3476, first dispatch 6 cycles later
    restore_transfer: live restore, RN0 held in cycle 3526, first dispatch 7 cycles later

and the workload still gave ``FIGURE renamed_per_cycle 8.000``. The first
run of this kind, on commit 697cea2, failed ``dead_mix`` at 7.839 a cycle.
The window then started right after the reset, because it waited for the
60th part of the whole list rather than of its own run, so it held the
pipeline's fill. Commit 50bdcbe counts from the run's own parts.

The 1.0 miss
------------

The bench patch alone on the frozen RTL is release 1.0 judged by the
interface of release 1.1. Run eco-miss-1 applied ``eco/bench.patch`` to a
clone of commit 50bdcbe (RTL, bench and model as in 1.0), gave
``designs/rename_top.json`` the three lists above, and ran ``signoff run
signoff/rename_top.toml --only bench -j 4``. It failed 9 of the 12 runs, and
these lines stay recorded as the 1.0 miss:

.. code-block:: text

   FAIL  bench        8 of 17 items passed, 242 s
     fail run/test=random,seed=1: ERROR cycle 114: dec_ready 0, the interface gives 1: after the restore in cycle 113, which names no live branch
     fail run/test=random,seed=2: ERROR cycle 127: dec_ready 0, the interface gives 1: in the RS0 cycle of the live restore presented in cycle 126
     fail run/test=directed: ERROR cycle 1196: dec_ready 0, the interface gives 1: in the RS0 cycle of the live restore presented in cycle 1195
     fail run/test=reset_core,reset_ring: ERROR cycle 1564: dec_ready 0, the interface gives 1: in the RS0 cycle of the live restore presented in cycle 1563
     fail run/test=checkpoints: ERROR cycle 174: dec_ready 0, the interface gives 1: in the RS0 cycle of the live restore presented in cycle 173
     fail run/test=mispredicts: ERROR cycle 108: dec_ready 0, the interface gives 1: after the restore in cycle 107, which names no live branch
     fail run/test=branches,mixed,dead_mix: ERROR cycle 7393: dec_ready 0, the interface gives 1: after the restore in cycle 7392, which names no live branch
     fail run/test=generation,meetings,dead_restores: ERROR cycle 103: dec_ready 0, the interface gives 1: in the RS0 cycle of the live restore presented in cycle 102
     fail run/test=restores,slots,restore_transfer: ERROR cycle 100: dec_ready 0, the interface gives 1: in the RS0 cycle of the live restore presented in cycle 99
   SIGNOFF FAIL rename_top (not signed off): 0 passed; failed: bench

The runs ``workload``, ``ring`` and ``shift`` passed, since they present no
restore. The two kinds of line are the deviation itself: ``dec_ready`` low
in the cycle after a restore that names no live branch, and low in the RS0
cycle of a live restore, where release 1.1 keeps it high and takes the
group.

The frozen RTL with the frozen bench still passes all 17 items (145 s, 17.0
s of simulation, workload 8.000), run on commit 891b312.

Reverted RTL terms
------------------

Each fault below was applied to a copy with the RTL patch and run with the
bench of commit 697cea2, which differs from 50bdcbe only in the window of
``dead_mix``. These were single runs of the three new tests, built by hand
with the simulator and the same options as the sign-off build, not the
sign-off command.

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
     - a first error
   * - the whole RTL patch reverted (the 1.0 RTL)
     - all three new runs and most old ones
     - ``dec_ready 0, the interface gives 1: after the restore in cycle 89, which names no live branch``
   * - ``~restore_presented`` back in ``dec_ready``, with its port
     - all three new runs
     - the same line as the 1.0 RTL
   * - ``next_group_valid`` of a live restore 0
     - dead_restores, restore_transfer
     - ``live restore, RN0 moves on: first dispatch after the restore in cycle -1, expected 106``, with ``dec_ready 1, the interface gives 0`` and a 7-cycle dispatch
   * - ``next_skid_valid`` of a live restore 0
     - restore_transfer
     - ``live restore, RN0 held: first dispatch after the restore in cycle 178, expected 177``, with ``dec_ready 1, the interface gives 0``

``dead_mix`` alone catches only the first two, because it has no live
restore. Of the three new tests, only the RN0-held case of
``restore_transfer`` catches the skid fault, since it is the one directed
case where a group reaches the skid in an RS0 cycle. The sign-off
``faults`` check later found that ``+test=random +seed=1`` catches it too
(below).

Sign-off runs of the ECO's configuration
-----------------------------------------

``designs/rename_top_eco.json`` lists the three new runs in the three lists
above since commit 33458e6, so the ECO's configuration runs the bench with
both patches as twelve runs.

* The CI rehearsal ci-2 (clean clone of commit a6eea5d, ``signoff run
  signoff/rename_top_eco.toml --only lock,design,bench -j 4``): the bench
  passed 17 of 17 items in 341 s, with ``bench_renamed_per_cycle=8`` and
  ``bench_dead_mix_renamed_per_cycle=8``.
* The ECO's whole run with ``--record`` (run signoff-eco-1, commit
  a6eea5d, layout of eco-2, ``runs/eco.rst``) ended in SIGNOFF PASS with 31
  checks. Its ``bench`` passed 17 of 17 items, ``coverage`` found 100% of
  1,153 lines and 291 branches, and ``mutants`` caught 30 of 30 (all) and
  19 of 20 (control), the survivor being top mutant 91 as in 1.0. Its
  ``faults`` check planted each ``[[fault]]`` of
  ``signoff/rename_top_eco.toml`` and each turned the bench from pass to
  fail. The check names the first failing item of each:

.. code-block:: text

   rtl_patch_reverted                 caught by bench:run/test=random,seed=1: ERROR cycle 114: dec_ready 0, the interface gives 1: after the restore in cycle 113, which names no live branch
   ready_falls_for_presented_restore  caught by bench:run/test=random,seed=1: ERROR cycle 114: dec_ready 0, the interface gives 1: after the restore in cycle 113, which names no live branch
   group_dropped_in_restore_cycle     caught by bench:run/test=random,seed=1: ERROR cycle 1381: dec_ready 1, the interface gives 0: with the skid full
   skid_dropped_in_restore_cycle      caught by bench:run/test=random,seed=1: ERROR cycle 213: dec_ready 1, the interface gives 0: with the skid full

The two faults that drop a group are caught in the random run through
``dec_ready``: the model holds the dropped group in RN0 or the skid, so it
expects ready to fall where the faulty RTL keeps it high. The hand runs
above show that the directed ``restore_transfer`` run catches them by the
dispatch cycle too.

Not run
-------

The hand runs of the reversions covered only the three new tests; the
sign-off ``faults`` check covers all twelve lists but names only the first
failing item of each fault, so which other lists catch each fault was not
recorded. The random runs offer no restore in a cycle chosen for RN0
being held. The sign-off ``faults`` check still caught the skid fault in
``+test=random +seed=1``, so the random runs reach that case too, but how
often they do was not counted.
