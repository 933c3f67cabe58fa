Bench runs
==========

The top-level bench (``tb/rename_tb.sv``) checks every dispatched cycle
against the reference model (``model/rename_model_pkg.sv``). Both were
rewritten from the interface for checkpoints by group: one checkpoint a
part with a mask of its branch slots, a generation bit on every checkpoint,
the state right after each branch slot, four release ports, and the
judgement of every restore and release that meet on one checkpoint. The
figures below come from the sign-off command's bench check on commit
c598439 (``signoff run signoff/rename_tile.toml --only
lock,design,bench,coverage,mutants -j 4``, and the same for
``rename_top``), in which all twelve runs passed at both levels with 18.1 s
of simulation CPU time in all. The bench's later changes, the
``+max_errors`` limit and the ring reset's release latency in
``reset_ring``, leave every other run as it was. On the bench of commit
e8e503d the same check passed all twelve runs at both levels again, with 18.6 s of
simulation CPU time in the tile's build (table below).

The sign-off command allows twelve runs, so related runs share one
simulation. A ``+test`` list such as ``reset_core,reset_ring`` runs each
named test in turn, each from a reset of both domains.

===============================  ======  =================================================
run                              result  figure or content
===============================  ======  =================================================
``+test=workload``               pass    ``renamed_per_cycle`` 8.000 over 300 cycles
                                         (141.4 to 427.0 ns), a branch and four copies a
                                         group, each branch released 8 cycles after its
                                         dispatch
``+test=random +seed=1``         pass    dense dependences, 113 restores, out-of-order
                                         releases, 32 late releases and 13 late restores
``+test=random +seed=2``         pass    the same with long commit lags, 102 restores,
                                         73 late releases and 39 late restores
``+test=directed``               pass    R1, R2 (both variants), R3, R8, R12, all sixteen
                                         checkpoints taken with two branch parts held
``+test=ring``                   pass    copy cap 1, 0 (reads 1) and 7 (reads 4) in
                                         mid-traffic, counters, a missing address, accesses
                                         with ``clk`` stopped, every CTRL and every counter
                                         of node 0 with counting off
``+test=reset_core,reset_ring``  pass    each reset alone in mid-traffic, cap back to 4 after
                                         a core reset and kept after a ring reset, reset
                                         pulses over each node's request; the ring reset's
                                         release latency, a read starting at each of edges 1
                                         to 4 after a release 0.37 ns after an edge and at
                                         edges 2 to 4 after one 0.4 ns before an edge: the
                                         reads at edges 1 and 2 are ignored and those from
                                         edge 3 on come back whole and done
``+test=shift``                  pass    12 pulses on each shift phase, in order, all low
                                         before ``scan_en`` falls
``+test=checkpoints``            pass    eight rounds of sixteen live checkpoints, 206
                                         restores, each followed by a read of the whole map
``+test=mispredicts``            pass    24 mispredicts in a row, every slot restored (5, 6,
                                         1, 2, 3, 3, 2 and 2 times at slots 0 to 7), 57 parts
                                         on a checkpoint used before
``+test=branches,mixed``         pass    0 to 8 branches a group and the mixed stream, each
                                         on the rate formula (table below)
``+test=generation,meetings``    pass    R27, and every meeting on one checkpoint of the
                                         interface, 13 restores and 22 requests that named
                                         no live branch
``+test=restores,slots``         pass    R19, R20 and R23 to R26, with the top's free count
                                         read through the cut after each restore
===============================  ======  =================================================

Every run also checks that the ring carries only zero bytes between frames,
from the end of the first reset on, and that ``dec_ready`` is low in the two
cycles after a restore that took effect.

Rate
----

The interface gives the rate as 8 x min(1, 4 / b, 16 / L) for ``b``
branches in every group and a checkpoint held ``L`` cycles, with ``L = d +
5`` for a branch released ``d`` cycles after its dispatch. The branches run
sends plain groups, one operation a cluster with no copies, so that nothing
but the checkpoints and the release ports can cut them. It releases every
branch exactly ``d`` cycles after its dispatch, oldest first, four a cycle
at most, and retires 10 cycles after dispatch. The latencies put two and
three branches on the checkpoint term (three exactly at ``L = 16``) and five
to eight on the ports.

The rate is counted over 420 cycles once 48 parts have left. 420 is a whole
number of periods of every steady pattern here (16 parts in 20 cycles at two
branches, 4 parts in 5 cycles at five, 2 in 3 at six, 4 in 7 at seven, 1 in
2 at eight), so a correct design lands on the formula. A measured rate more
than 0.03 below or above it fails the run. A rate above the formula means
that a checkpoint came free too early, so the upper bound is as much a check
as the lower one. The model also fails any part that takes a checkpoint
earlier than two cycles after the release that freed it.

========  ==========  ===  ==  =======  ========
branches  slots       d    L   formula  measured
========  ==========  ===  ==  =======  ========
0         none        --   --  8.000    8.000
1         7           4    9   8.000    8.000
2         3, 7        15   20  6.400    6.400
3         3, 5, 7     11   16  8.000    8.000
4         1, 3, 5, 7  4    9   8.000    8.000
5         and 6       4    9   6.400    6.400
6         and 2       4    9   5.333    5.333
7         and 4       4    9   4.571    4.571
8         all         4    9   4.000    4.000
mixed     3, 5, 7     8    13  8.000    8.000
========  ==========  ===  ==  =======  ========

In the mixed stream one group in four carries three branches and the rest
none. Each row prints ``FIGURE branches_B_renamed_per_cycle`` (``FIGURE
mixed_renamed_per_cycle`` for the mixed stream) and a line that states its
release latency and ``L``.

Checkpoint runs
---------------

Most directed cases start from sixteen live checkpoints, built from plain
parts whose branch slots the case chooses. A part that waits for a
checkpoint then shows whether one came free. If a release or a restore
frees a checkpoint that the model still holds live, the waiting part takes
it and the model fails the part. If the design misses a free, the part does
not leave within the expected cycle. A release that frees the only
checkpoint must let the waiting part out exactly five cycles later (RN2 two
cycles after the release, and dispatch three after that). After a restore
every part in flight is dropped, so the case offers one part with a branch
more than the model has free checkpoints: exactly the free ones must be
taken, and the last part must wait.

The top's free count of a tile is not visible at the ports, so the restore
cases hold retire and offer parts that allocate four tags a part in one
tile until the top stops them. The top must stop exactly when the model
has no free tag left in that tile. A count too low stops it early, and a
count too high hands out a tag that the model knows is not free.

``+test=generation`` (R27) fills the sixteen checkpoints, restores the
second youngest at its later branch, and offers one part, which must take
the youngest, the only free checkpoint. Late releases of the youngest's old
generation go out in each of the eight cycles from two cycles after the
restore, across the cycle in which RN2 takes it again (5 cycles after the
restore, 4 after the restore freed it) and its dispatch (8 cycles after). The next part with a branch must
then wait. A late restore of the old generation, with a group offered in its
cycle, must drop nothing, and a release of the new part's branch must let
the waiting part take the checkpoint back to its old generation.

``+test=meetings`` covers the rows of interface section "Requests that
meet" that concern checkpoints: two releases of one branch in one cycle,
releases of a cleared slot and of the other generation, releases of two and
of four branches of one checkpoint in one cycle, a release of the freed
checkpoint in each of the three cycles after the release that freed it, a
restore of ``(k, s)`` with a release of ``(k, s)``, of ``(k, r)`` with ``r``
below ``s`` (``k`` freed, and ``k`` kept live by a third branch) and with
``r`` above ``s``, a restore with a release of an older and of a younger
checkpoint, restores of the other generation, of a cleared slot and of a
checkpoint freed a cycle before, and two restores one and two cycles apart
in both orders. The case checks the model's judgement of each cycle too, so
that a case cannot silently build another meeting than it names. The
restore with a transfer, commit frees in a restore cycle, the copy cap and
the resets are covered by the directed, ring and reset runs.

``+test=restores`` covers R23 to R26: a branch part right behind a part
that allocates in tile 2 and a restore to it, two restores one and two
cycles apart with the second to an older branch, a restore while a stream
of branch parts that move the homes of x24 to x31 passes RN2 (the map is
then read from every holder and from a cluster that does not hold each
register, and all sixteen checkpoints must be free after a drain), and
restores of a freed checkpoint, a cleared slot and the other generation
(and of a checkpoint never taken, where one is left), each with a transfer
in its cycle that must be renamed. ``+test=slots`` covers R19 and R20: the plan's example of a
restore of a later slot, a younger part and a restore of an earlier slot,
and a part with a branch in every slot restored from slot 7 down to 0, with
a younger part and a read of the whole map after each restore. The model
checks after every restore that each tag of every tile is in exactly one
place.

``+test=checkpoints`` sweeps the checkpoint storage. Each of its eight
rounds first writes every register once and copies it into every other
cluster, so that every tile holds every register. Sixteen parts then take
all the checkpoints. Part ``i`` of round ``r`` gathers on cluster ``c = i +
r`` (mod 8): slots 0 to 3 in clusters ``c+1`` to ``c+4`` write four
registers, and slots 4 to 7 in ``c`` each read one of them and write a
register of their own, so ``c`` allocates eight tags (four copies and four
writes), as many as a part can save. Every part has a branch at slot 7 and
often one earlier. The bench then restores the youngest live checkpoint at
its last branch and reads every register in every cluster that holds it,
until no checkpoint is live. Each restore at slot 7 writes back every saved
slot and all eight saved tags of the gathering tile, and over the eight
rounds every checkpoint gathers once on every tile and holds every slot once
in every tile. The reads cover 2975 of the 2976 values of (tile, register,
tag bit).

Readings of the model
~~~~~~~~~~~~~~~~~~~~~

A part that a restore drops may already have taken a checkpoint in RN2,
which toggles the generation without the part ever showing it. The model
therefore checks the toggle only for a checkpoint that was live at every
restore since its last visible take. The random runs send late requests
only for a checkpoint that has been taken at most once since the branch was
squashed and that was not free at a later restore, because the interface
allows late requests only while the generation can still tell them apart.

Deliberate faults
-----------------

Each new check was seen to fail on a copy of the RTL of commit c598439 with
one fault, kept in the build folder and built with the bench of commit
821f587. The runs stop at 20 errors, so a fault that the model catches
first hides the checks behind it. ``+max_errors`` raises that limit, and
the early release below was run so to reach the rate check. The copies
marked "no assertions" had the RTL's assertions taken out, as the mutant
check does, so that the bench alone had to catch them.

=================================  ===============================  ===============================================
fault                              failing runs                     a first error
=================================  ===============================  ===============================================
no generation compare on           generation,meetings, random      part took checkpoint 15, still live with mask
releases and restores              seeds 1 and 2, restores,slots    00000001 (generation, 8 cycles after the
                                                                    restore)
checkpoint free a cycle after its  branches,mixed,                  branches 2: 6.095 instructions a cycle, the
mask empties                       generation,meetings              formula gives 6.400 (and 7.524 for three)
release decoded from the pins, a   every run but checkpoints and    part took checkpoint 0, freed by a release in
cycle early                        mispredicts                      cycle 583, 1 cycles early; with
                                                                    ``+max_errors`` the two-branch rate reads
                                                                    6.743 and fails the upper bound
a release frees its checkpoint     seven runs, among them           part took checkpoint 0, still live with mask
whatever the mask holds            branches,mixed and               00010000 (meetings)
                                   generation,meetings
every restore taken as live        generation,meetings,             release of the new part's branch: no part took
                                   mispredicts, random seeds 1      a checkpoint by cycle 147
                                   and 2, restores,slots
allocation counts saved a cycle    restores,slots, and with the     slot 2 x26: tag 0 of cluster 2 is not free
early (R23), no assertions         assertions random seeds 1 and 2  (restores)
a replay's late counts added to a  random seeds 1 and 2, resets,    two restores 2 cycles apart: the top stopped
reload (R24)                       restores,slots                   allocating in tile 2 with 2 tags free
RN2's part accepted in the reload  random seeds 1 and 2, resets,    part in RN2: the top stopped allocating in tile
cycle (R25)                        restores,slots                   3 with 1 tags free
the tiles replay slots below the   eight runs, among them           slot 7 src1 x25 read tag 50, cluster 7 holds it
branch only, not its own           checkpoints and restores,slots   in tag 58 (checkpoints)
top mutant 1, no assertions        checkpoints                      slot 4 src1 x31 read tag 59, cluster 4 holds it
                                                                    in tag 27
top mutant 27, no assertions       checkpoints                      slot 2 src1 x13 read tag 25, cluster 2 holds it
                                                                    in tag 27
tile mutant 3, no assertions       checkpoints                      slot 4 src2 x22 read tag 5, cluster 4 holds it
                                                                    in tag 34
=================================  ===============================  ===============================================

The restore of a checkpoint that names no live branch (R26) is covered by
"every restore taken as live", which fails the restores run's case with no
effect as well as the meetings.

Mutants
-------

The sign-off command's mutant check passes its bars at both levels. The
first check ran on commits c4393b2 (tile) and a56e670 (top), the second on
commit c598439 and the third on the RTL and bench of commit e8e503d, with
the tests below added for the survivors of the one before. The third ran
both levels at once on a shared machine, each at ``-j 4``. Both whole runs
of release-1 (commit d5449ba, ``runs/release.rst``) ran the check again
with the same draw and caught the same mutants: tile 29 of 30 and 20 of 20,
top 30 of 30 and 19 of 20.

=====  ============  =====  ======  ======  =====  ==================
level  draw          bar    first   second  third  time of the third
=====  ============  =====  ======  ======  =====  ==================
tile   all, 30       26     28      29      29     493 s at -j 4
tile   control, 20   14     20      20      20
top    all, 30       26     27      29      30     1007 s at -j 4
top    control, 20   14     19      19      19
=====  ============  =====  ======  ======  =====  ==================

The draw follows the RTL, so the first two checks drew the same mutants
only where the RTL had not changed between them (the top's restore
judgement moved across its register in between). The third drew the same
mutants, number for number, as the last sign-off run before it on the
frozen RTL, whose survivors were tile 0 and top 24 and 91.

==========  ========  ==========================================  ======================================
level       mutant    fault                                       finding
==========  ========  ==========================================  ======================================
tile        0         slot 0's old-producer field, bit 2 stuck    survives, equivalent through the top:
                      at 1                                        slot 0 never has an earlier producer
                                                                  in its part, so the top never sets
                                                                  bit 3 of its field and bit 2 is
                                                                  never read. No legal input reaches
                                                                  it: the top loads slot 0's field
                                                                  every cycle from producer bits
                                                                  ``m < 0``, a constant 0, and the tile
                                                                  reads bits 2 to 0 of a field only
                                                                  under its bit 3
tile        3         checkpoint 11's saved destination of        caught by checkpoints since a56e670,
                      slot 7, bit 3 stuck at 1                    which restores every checkpoint at a
                                                                  branch in slot 7
top         1         tile 4, checkpoint 14's saved destination   caught by checkpoints since c7463fb,
                      of slot 1, bit 1 stuck at 1                 whose eight rounds put every slot of
                                                                  every checkpoint in every tile
top         27        tile 2, checkpoint 7's saved tag 4, bit 1   caught by checkpoints since c598439,
                      stuck at 0                                  whose parts each allocate eight tags
                                                                  in one tile
top         24        the ring reset synchronizer's first stage   caught by reset_core,reset_ring since
                      stuck at 1                                  e8e503d, which checks the release
                                                                  latency now in the interface: a frame
                                                                  starting at edge 2 after the release
                                                                  is ignored, and one at edge 3 is the
                                                                  first taken
top         91        tile 5 writes a checkpoint for a part that  survives, equivalent through the top:
                      it drops in a reload or replay cycle        such a part took its checkpoint in RN2
                                                                  before the restore, the restore freed
                                                                  it, and the next take writes every
                                                                  saved field again. No legal input
                                                                  reaches it: the tile clears its
                                                                  ``take_branch`` in a replay cycle,
                                                                  and a part dropped in a reload cycle
                                                                  is younger than the restored branch,
                                                                  which had dispatched before the
                                                                  restore could name it; the next part
                                                                  to take that checkpoint rewrites it in
                                                                  RN4, before it can dispatch and be
                                                                  named
==========  ========  ==========================================  ======================================

Each caught survivor was first seen to fail on a copy of the RTL with that
fault and without its assertions, as the mutant check simulates it (for
example "slot 2 src1 x13 read tag 25, cluster 2 holds it in tag 27" for
top mutant 27). Top mutant 24 was applied by hand to a copy of the RTL in
``/var/cache/scratch/bench_rel_m24`` (the ring synchronizer alone, through
a copy of ``rn_reset_sync`` whose first stage is set to 1 in reset too; no
assertion bears on the ring), built with Verilator as the sign-off bench
builds it. ``+test=reset_core,reset_ring`` then failed twice: "ring reset
released 0.37 ns after an edge: frame with its start at edge 2 was taken
(status 01), expected ignored until edge 3", and the same at 9.60 ns. On
the RTL the first frame taken starts at edge 3 after both releases. In the
third mutant check the same run failed mutant 24 with the same two lines.

Bench time and build size
-------------------------

===============================  ======  =====
run                              cycles  CPU s
===============================  ======  =====
``workload``                     1508    0.45
``random +seed=1``               3640    1.11
``random +seed=2``               3651    0.93
``directed``                     5027    1.61
``ring``                         19020   4.86
``reset_core,reset_ring``        12040   3.00
``shift``                        2763    0.64
``checkpoints``                  6970    1.68
``mispredicts``                  2548    0.81
``branches,mixed``               7303    1.90
``generation,meetings``          3206    0.78
``restores,slots``               3354    0.82
all                              71030   18.58
===============================  ======  =====

The CPU times are those of the tile's sign-off build on a shared machine,
in the run on the bench of commit e8e503d (the ring reset's latency trials add 2721
cycles to ``reset_core,reset_ring``).

The sign-off build copies a module's task or function into every place that
calls it, so the bench keeps the slot write and the plain and allocating
group builders in static methods of a small class, and runs the drain, the
ring batch, the single ring access, the free-checkpoint check, the top-count
check and the map read in a process of their own, called through a request
count. Each of them then exists once in the generated C++.

Not covered
-----------

The scan chains are not simulated here, because the RTL ties ``scan_out``
low and the chains exist only after the layout's stitching (the netlist
shift simulation covers them). Exact counter values are checked on node 0
and tiles 0, 3 and 6, and the other tiles' counters only at zero with
counting off and for restores. The skid's ``dec_ready`` timing is not
checked, nor whether ``dec_ready`` falls after a restore that names no live
branch. Dispatch outputs are compared with ``!=``, so in a four-state
simulator an unknown tag passes unseen. The sign-off builds are two-state,
so this cannot arise there. The rate is measured on plain groups only, and
at ``b = 4`` only with releases spread evenly.
