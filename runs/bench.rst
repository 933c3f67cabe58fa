Bench runs
==========

The top-level bench (``tb/rename_tb.sv``) checks every dispatched cycle
against the reference model (``model/rename_model_pkg.sv``). The figures below
come from the sign-off command's bench check on commit ad5da21
(``signoff run signoff/rename_top.toml --only lock,design,bench``): all ten
runs passed, with 25.5 s of simulation in all and about 400 s to build the
simulation of the whole RTL.

=========================  ======  ==================================================
run                        result  figure or content
=========================  ======  ==================================================
``+test=workload``         pass    ``renamed_per_cycle`` 8.000 over 300 cycles
                                   (141.4 to 427.0 ns)
``+test=random +seed=1``   pass    dense dependences, restores, out-of-order releases
``+test=random +seed=2``   pass    the same; reaches all six cut rules
``+test=directed``         pass    R1, R2 (both variants), R3, R8, R12, restore and
                                   release of one checkpoint, two releases of one
``+test=mispredicts``      pass    25 restores in a row, checkpoints reused
``+test=two_branch``       pass    ``two_branch_renamed_per_cycle`` 8.000
``+test=ring``             pass    copy cap 1, 0 (reads 1) and 7 (reads 4) in
                                   mid-traffic, counters, a missing address
``+test=reset_core``       pass    core reset alone in mid-traffic, cap back to 4
``+test=reset_ring``       pass    ring reset alone in mid-traffic, cap kept
``+test=shift``            pass    12 pulses on each shift phase, in order, all low
                                   before ``scan_en`` falls
=========================  ======  ==================================================

Two-branch rate
---------------

Before commit ad5da21 the two-branch run renamed 7.104 instructions a cycle.
Each group carries two branches, and the bench releases each branch seven
cycles after RN2 accepts it. A checkpoint was then held from RN2 to two
cycles after its release, nine cycles, so 18 checkpoints were needed for 8 a
cycle against the 16 that exist. Decoding the release ahead of its input
register lets RN2 take a released checkpoint in the next cycle, which brings
the hold time to eight cycles and the rate to 8.000.

==========================  ========  ========
figure                      2283917   ad5da21
==========================  ========  ========
renamed_per_cycle           8.000     8.000
two_branch_renamed_per_     7.104     8.000
cycle
==========================  ========  ========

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

The sign-off command's mutant check passes its bars at both levels on commit
ae0a262's RTL (``--only mutants``, eight cores): the top's draw took 17
minutes and the tile's 10. These mutants survived and have no better test
yet, so each stays open:

=====  ========  ==========================================  ======================================
level  survivor  fault                                       finding
=====  ========  ==========================================  ======================================
top    5         tile 2, a map version taken into a          open: needs restores of every
                 checkpoint, tag bit 5 stuck at 0            checkpoint with tags that use every bit
top    8         tile 4, checkpoint 12's saved map, tag      open: the same
                 bit 0 stuck at 1
top    15        shift phase 1 into tile 5's core clock      not visible in RTL simulation: the
                 mux inverted                                chains are stitched only in the layout,
                                                             so it needs the netlist shift test
top    22        ring reset synchronizer's first stage       not visible: the interface gives no
                 stuck at 1                                  release latency for the ring reset
top    90        release-queue write window of entry 10 in   equivalent: a part pushes at most
                 tile 2, wrap term stuck at 0                eight tags, so the term is never true
top    97        node 0 counter bit 17 inverted              open: a clear with counting off and a
                                                             read of every counter would show it
top    108       tile 1's CTRL decode for count enable       open: the bench reads counters of
                 inverted                                    tiles 0, 3 and 6 only
top    109       tile 7's ring node frame flag stuck at 1    open: needs idle gaps between frames
                                                             and a check of idle bytes
tile   0         old-destination producer slot bit 2         open
                 stuck at 1
tile   12        a checkpoint clock gate's clock stuck       open
tile   23        the ring node's core-reset synchronizer     open
                 output stuck at 0
tile   99        counter bit 4 stuck at 0                    open
tile   100       the ring node's refusal hold inverted       open
tile   102       the ring node's pending flag stuck at 0     open
tile   110       checkpoint 14's first-take decode           open
                 inverted
=====  ========  ==========================================  ======================================

A first set of better tests (all counters and CTRL of every node, idle gaps
between frames, and a run that restores every checkpoint with the whole map
held in every tile) made the largest file of the bench's generated C++ grow
from 5 MB to 23 MB. One build of it had not finished after about 30 minutes
and another was stopped after 8, so it was never run and was not taken in. It
has to be split into smaller procedures before it can stand in CI.

Not covered
-----------

The scan chains are not simulated, because the RTL ties ``scan_out`` low and
the chains exist only after the layout's stitching. Counters are checked on
node 0 and tiles 0, 3 and 6 only, and status bit 3 (busy) and the skid's
``dec_ready`` timing are not checked by the bench (the ring node's own test in
``tests/ring_node`` covers busy).
