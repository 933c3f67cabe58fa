Bench runs
==========

The top-level bench (``tb/rename_tb.sv``) checks every dispatched cycle
against the reference model (``model/rename_model_pkg.sv``). The figures below
come from the sign-off command's bench check on the RTL of commit 31cf70c
(``signoff run signoff/rename_top.toml --only bench,mutants -j 4 --out
build/coverage/top_mutants``): all eleven runs passed, with 31.3 s of
simulation in all on a shared machine and 235 s to convert the whole RTL and
bench to C++.

===========================  ======  =================================================
run                          result  figure or content
===========================  ======  =================================================
``+test=workload``           pass    ``renamed_per_cycle`` 8.000 over 300 cycles
                                     (141.4 to 427.0 ns)
``+test=random +seed=1``     pass    dense dependences, restores, out-of-order releases
``+test=random +seed=2``     pass    the same; reaches all six cut rules
``+test=directed``           pass    R1, R2 (both variants), R3, R8, R12, restore and
                                     release of one checkpoint, two releases of one
``+test=mispredicts``        pass    25 restores in a row, checkpoints reused, then
                                     the restores counter of node 0 and of every tile
``+test=two_branch``         pass    ``two_branch_renamed_per_cycle`` 8.000
``+test=checkpoints``        pass    three rounds of sixteen live checkpoints, each
                                     restored and followed by a read of the whole map
``+test=ring``               pass    copy cap 1, 0 (reads 1) and 7 (reads 4) in
                                     mid-traffic, counters, a missing address, accesses
                                     with ``clk`` stopped, every CTRL and every counter
                                     of node 0 with counting off
``+test=reset_core``         pass    core reset alone in mid-traffic, cap back to 4,
                                     reset pulses over each node's request, refusals
                                     with ``clk`` stopped in reset
``+test=reset_ring``         pass    ring reset alone in mid-traffic, cap kept
``+test=shift``              pass    12 pulses on each shift phase, in order, all low
                                     before ``scan_en`` falls
===========================  ======  =================================================

Every run also checks that the ring carries only zero bytes between frames,
from the end of the first reset on. The check rests for a few ring cycles
after a ring reset, when a node still in reset may drop a frame's start and
let its other bytes through.

Tests for the surviving mutants
-------------------------------

The tests below were added for the mutants that survived the first mutant
check (listed under Mutants). Each was first seen to fail on a hand-made copy
of the RTL with that fault, kept outside the repository, and then on the
sign-off command's own mutants.

Checkpoint sweep (``+test=checkpoints``). Each round writes every register
once, in shuffled order and a random cluster, and reads it in all other
clusters, so that every tile holds every register in a tag of that round.
Eight parts of two branches then take all sixteen checkpoints, with writes
at and after the second branch so that neighbouring checkpoints save
different maps. The odd round opens and closes with a one-branch part,
which moves the second branches onto the even IDs. The bench then restores
the checkpoints youngest first and after each restore reads every register
in every cluster that holds it, so the model checks each tile's whole
partial map as the checkpoint saved it. Three rounds read back 2636 of the
2976 values of (tile, register, tag bit) after a restore.

Ring node with ``clk`` stopped. In the ring run a read to every node comes
back without the done bit while ``clk`` is parked, and a second read to each
node comes back busy (status 08). The open requests complete once ``clk``
runs again, and the next batch finds every node free. In the reset_core run
the core reset is held with ``clk`` parked, and every node must refuse from
its synchronized reset alone (status 02).

Reset pulses over a request. The reset_core run sends a read to every node
and pulses ``rst_n`` low for about 15 ns around the moment the node's request
reaches the core domain (a read's request leaves node n 15 + 10n ns after the
frame's first byte enters the ring). The reset has ended before the
acknowledge returns to the ring, and every read must still come back
refused, because the core domain decided at the request.

Counters and CTRL. The ring run reads every node's CTRL right after the
first clear, with counting on. Later it clears the counters of all nine
nodes with counting off, reads back every CTRL, runs traffic, and then reads
every counter of node 0 and one counter of each tile, a different one in
each. The mispredicts run reads the restores counter of node 0 and of every
tile after 25 restores, which sets bit 4.

Bench time and build size
-------------------------

The new tests add about 9,300 ``clk`` cycles. The table gives each run's
cycles and the simulation's own CPU time in the coverage check's build
(``--only coverage``), before and after, both on the same shared machine.

=========================  ==========  ==========  ========  ========
run                        cycles      cycles      CPU s     CPU s
                           before      after       before    after
=========================  ==========  ==========  ========  ========
``workload``               1508        1508        0.68      0.61
``random +seed=1``         3640        3640        1.69      1.44
``random +seed=2``         3651        3651        1.61      1.32
``directed``               6140        6140        2.65      2.46
``mispredicts``            1413        2569        0.63      0.99
``two_branch``             1455        1455        0.70      0.66
``checkpoints``                        2590                  0.99
``ring``                   15384       19250       6.42      7.04
``reset_core``             2957        4396        1.35      1.85
``reset_ring``             4712        4922        2.17      2.00
``shift``                  2752        2752        1.18      1.09
all                        43612       52873       19.07     20.44
=========================  ==========  ==========  ========  ========

The first attempt at these tests never built. The sign-off build copies a
module's task or function into every place that calls it, and the main
``initial`` block with all that it calls becomes one C++ function. That
function had 64,242 lines, and the first attempt brought it to 315,157.
Converting the bench against a port-only stub of ``rename_top`` showed where
the lines came from: mostly copies of ``with_op``, which writes one slot of
a 160-bit group, and of the ring and drain sequences. The bench now keeps
the slot write in a static method of a small class, which the build keeps
out of line. The drain, the ring batch and the single ring access run in a
process of their own and are called through a request count, so each of
them exists once. The build's ``no_inline_task`` comment was tried first.
It refuses tasks that touch module variables, and with ``--coverage-line``
it wrote C++ that does not compile.

======================================  ==========  ==========
figure                                  before      after
======================================  ==========  ==========
bench against the stub, all C++         7.8 MB      2.8 MB
lines of the main ``initial`` function  64,242      24,320
whole RTL and bench, all C++            108 MB      103 MB
largest C++ file of that build          5.0 MB      1.8 MB
======================================  ==========  ==========

Two-branch rate
---------------

Before commit ad5da21 the two-branch run renamed 7.104 instructions a cycle.
Each group carries two branches, and the bench releases each branch seven
cycles after RN2 accepts it. A checkpoint was then held from RN2 to two
cycles after its release, nine cycles, so 18 checkpoints were needed for 8 a
cycle against the 16 that exist. Decoding the release ahead of its input
register lets RN2 take a released checkpoint in the next cycle, which brings
the hold time to eight cycles and the rate to 8.000.

==================================  ========  ========
figure                              2283917   ad5da21
==================================  ========  ========
``renamed_per_cycle``               8.000     8.000
``two_branch_renamed_per_cycle``    7.104     8.000
==================================  ========  ========

Deliberate faults
-----------------

The bench was seen to fail on two faulty copies of the RTL, kept outside the
repository: a release-queue tail that is not rewound on a restore (caught by
both random runs, reset_core, reset_ring, directed and shift, for example
"tag 1 of cluster 2 is not free" at cycle 333 of random seed 1), and a copy
cap that also applies to the first held instruction (caught by the ring run as
a group not taken for 300 cycles). Against a port-only stub every run ends at
its watchdog with BENCH FAIL.

Mutants
-------

The sign-off command's mutant check passes its bars at both levels with the
new tests, on unchanged RTL and therefore the same draw as before::

   signoff run signoff/rename_top.toml --only bench,mutants -j 4 --out build/coverage/top_mutants
   signoff run signoff/rename_tile.toml --only bench,mutants -j 4 --out build/coverage/tile_mutants

=====  ============  ======  ======  ==========================================
level  draw          before  after   time of the mutant check
=====  ============  ======  ======  ==========================================
top    all, 30       26      28      1006 s at -j 8 before, 1162 s at -j 4
top    control, 20   16      19
tile   all, 30       27      29      597 s at -j 8 before, 565 s at -j 4
tile   control, 20   16      20
=====  ============  ======  ======  ==========================================

The top's "before" column is the CI rehearsal on commit ae0a262. The tile's
comes from a rehearsal whose build held an uncommitted draft of these tests
(its binary prints the draft's messages), so it is not a figure of the
committed bench. That draft caught tile mutant 4 with a read of every tile's
CTRL. The committed bench read only node 0's CTRL, and the first version of
the new tests still let 4 through, so the ring run now reads every CTRL
right after the clear at rest.

==========  ========  ==========================================  ======================================
level       mutant    fault                                       finding
==========  ========  ==========================================  ======================================
top         5         tile 2, a map version taken into a          caught by checkpoints
                      checkpoint, tag bit 5 stuck at 0
top         8         tile 4, checkpoint 12's saved map, tag      caught by checkpoints
                      bit 0 stuck at 1
top         15        shift phase 1 into tile 5's core clock      survives, not visible in RTL
                      mux inverted                                simulation: the chains are stitched
                                                                  only in the layout
top         22        ring reset synchronizer's first stage       survives, not visible: the interface
                      stuck at 1                                  gives no release latency for the ring
                                                                  reset
top         90        release-queue write window of entry 10 in   survives, equivalent: a part pushes
                      tile 2, wrap term stuck at 0                at most eight tags, so the term is
                                                                  never true
top         97        node 0 counter bit 17 inverted              caught by ring (counter 07 with
                                                                  counting off)
top         108       tile 1's CTRL decode for count enable       caught by ring (CTRL of node 2 after a
                      inverted                                    write of 2)
top         109       tile 7's ring node frame flag stuck at 1    caught by reset_core (the idle check)
tile        0         slot 0's old-producer slot bit 2 stuck at   survives, equivalent through the top:
                      1                                           slot 0 never has an earlier producer
                                                                  in its part, so the top never sets
                                                                  bit 3 of its field and bit 2 is
                                                                  never read
tile        4         CTRL read returns counter 03 (address bit   caught by ring (CTRL of every node
                      1 stuck at 1 in that counter's decode)      after a clear)
tile        12        checkpoint 14's clock gate input stuck at   caught by checkpoints
                      1
tile        23        the ring node's core-reset synchronizer     caught by reset_core (refusal with
                      output stuck at 0                           ``clk`` stopped in reset)
tile        99        restores counter bit 4 stuck at 0           caught by mispredicts
tile        100       the ring node's refusal hold inverted       caught by reset_core (reset pulses)
tile        102       the ring node's pending flag stuck at 0     caught by ring (busy with ``clk``
                                                                  stopped)
tile        110       checkpoint 14's first-take decode           caught by checkpoints
                      inverted
==========  ========  ==========================================  ======================================

Not covered
-----------

The scan chains are not simulated here, because the RTL ties ``scan_out``
low and the chains exist only after the layout's stitching (the netlist
shift simulation covers them). Exact counter values are checked on node 0
and tiles 0, 3 and 6, and the other tiles' counters only at zero with
counting off and for restores. The skid's ``dec_ready`` timing is not
checked. Dispatch outputs are compared with ``!=``, so in a four-state
simulator an unknown tag passes unseen. The sign-off builds are two-state,
so this cannot arise there.
