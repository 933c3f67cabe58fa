Rename block interface
======================

The rename block takes decoded groups of up to eight integer instructions,
renames every source and destination to a local register of the cluster that
executes it, and hands each cluster up to four renamed operations and four
copy halves a cycle. This page gives everything that is visible at the ports
of ``rename_top`` and ``rename_tile`` and at the ring registers. Bit vectors
that carry one field for several slots, lanes or clusters are packed with
element 0 in the least significant bits: field ``f`` of element ``i`` with
width ``w`` is ``f[w*i +: w]``.

Terms
-----

=================  ==========================================================
term               meaning
=================  ==========================================================
slot               position 0 to 7 of an instruction in its decode group
cluster            execution cluster 0 to 7, and the tile that serves it
tag                local register number 0 to 63 inside one cluster
home               the cluster that renamed the register's latest writer
copy bitmap        8 bits, bit ``c`` set when cluster ``c`` holds the latest
                   value of the register; the home bit is always set
version            one value of an architectural register, named by its
                   writer
part               the instructions of one decode group that RN2 accepts
                   in one cycle
checkpoint         saved rename state of one part with a branch, numbered
                   0 to ``CHECKPOINTS`` - 1 (16)
generation         one bit of each checkpoint, toggled each time the
                   checkpoint is taken
checkpoint ID      5 bits: [3:0] checkpoint, [4] its generation when taken
branch             (checkpoint ID, slot), the slot being the branch's slot
                   in its decode group
=================  ==========================================================

x0 is never renamed. A destination of x0 means "no destination", and a source
of x0 needs no register and no copy (its tag output is 0).

Top level ports
---------------

All ports are on ``clk`` unless the table says otherwise. Every data input
of the top is registered next to its pin, and ``dec_ready`` and
``ring_out_*`` come from registers. The dispatch outputs come from the tiles'
output registers through the top's clear gates (see Timing). The clocks, the
resets, ``test_mode``, ``scan_*`` and the forwarded shift clocks are not
registered.

Decode
~~~~~~

==================  =====  ====  ==============================================
port                width  dir   meaning
==================  =====  ====  ==============================================
``dec_valid``       1      in    a group is offered
``dec_ready``       1      out   the block takes the group offered in this
                                 cycle (a register output)
``dec_slot_valid``  8      in    slot ``i`` holds an instruction; any mask
``dec_src1``        8x5    in    first source register
``dec_src2``        8x5    in    second source register
``dec_dst``         8x5    in    destination register, 0 for none
``dec_cluster``     8x3    in    steering cluster
``dec_branch``      8x1    in    the instruction is a conditional branch or
                                 jump that can mispredict
==================  =====  ====  ==============================================

A transfer happens in a cycle with ``dec_valid`` and ``dec_ready`` both high.
A group with no valid slot is taken and has no effect. ``dec_ready`` is low
while the core reset is active and for two cycles after it ends, and rises
at the third ``clk`` edge after ``rst_n`` rises (one edge later when
``rst_n`` rises inside the synchronizer's recovery window), unless something
else holds it. It is also low in the second cycle after a restore of a live
branch is presented, in the cycle after one with ``CTRL.hold`` set, and in
the cycle after the skid fills. A restore that names no live branch leaves
``dec_ready`` as it was.

Decode ready
~~~~~~~~~~~~

A transferred group goes into the group register (RN0). RN0 moves on in a
cycle in which it is empty or RN2 finishes the group that it holds, and RN2
takes RN0's group for the next cycle when it finishes its own. A group
transferred while RN0 cannot move on waits in a skid of one group, and
``dec_ready`` is a register, so it falls one cycle after the skid fills.
From its first rise after a core reset, ``dec_ready`` in cycle ``n + 1`` is
high exactly when, in cycle ``n``, the skid is empty at the end of the cycle,
``CTRL.hold`` is clear and ``n`` is not the RS0 cycle of a live restore (the
cycle after the restore is presented).

RN0 and the skid change at the end of cycle ``n`` as follows.

=============================  ================================================
in cycle ``n``                 at the end of cycle ``n``
=============================  ================================================
RN0 moves on                   RN2 takes RN0's group if it finishes its own.
                               RN0 takes the skid's group, or else a group
                               transferred in ``n``, and the skid is empty.
RN0 cannot move on             RN0 keeps its group, and a group transferred in
                               ``n`` goes into the skid.
RS0 cycle of a live restore    What RN0 and the skid held is dropped. A group
                               transferred in ``n`` goes into RN0 if RN0 could
                               move on in ``n``, and into the skid if not. RN2
                               takes the restored part, which it finishes in
                               the next cycle.
=============================  ================================================

RN2 finishes its group in cycle ``n`` when it holds none, when it holds a
group with no valid slot, or when the part that reaches the dispatch outputs
in ``n + 3`` is the group's last. A group that RN2 cuts before its first
remaining slot shows no part in ``n + 3``. A live restore presented in cycle
``t`` hides RN2's cycles ``t - 2`` to ``t + 2`` from the dispatch outputs, so a
testbench keeps both outcomes of those cycles and lets the later values of
``dec_ready`` decide. For example, with a group in RN0 and RN2 in the first
of two cycles of a group that the cut splits, a group transferred in the RS0
cycle goes into the skid and reaches the dispatch outputs one cycle later
than it would from RN0.

Dispatch outputs
~~~~~~~~~~~~~~~~

Each cluster ``c`` has four operation lanes and four copy lanes, packed as
element ``4*c + lane``. Operation lanes carry the cluster's instructions of
one accepted group part in slot order from lane 0 upwards. Copy lane ``j``
carries half of copy ``j`` of the group part: the home cluster drives the send
half and the consuming cluster the receive half, in the same cycle.

======================  ======  ===============================================
port                    width   meaning
======================  ======  ===============================================
``disp_op_valid``       32x1    lane carries an operation
``disp_op_slot``        32x3    slot of the operation in its decode group
``disp_op_src1_tag``    32x6    tag that the first source reads
``disp_op_src2_tag``    32x6    tag that the second source reads
``disp_op_dst_valid``   32x1    the operation writes a register
``disp_op_dst_tag``     32x6    newly allocated tag of the destination
``disp_op_old_map``     32x8    copy bitmap of the overwritten version, 0 with
                                no destination
``disp_op_ckpt_valid``  32x1    the operation is a branch with a checkpoint
``disp_op_ckpt_id``     32x5    its checkpoint ID
``disp_cpy_valid``      32x1    lane carries a copy half
``disp_cpy_recv``       32x1    1: receive half, 0: send half
``disp_cpy_tag``        32x6    send: tag read; receive: tag allocated
``disp_cpy_slot``       32x3    slot of the first instruction that reads it
======================  ======  ===============================================

The dispatch block pairs the two halves of copy ``j`` by lane and enters the
copy into the reorder buffer ahead of the instruction at ``disp_cpy_slot``.
The operation lanes of all clusters together, ordered by slot, are the group
part in program order. A group that the top cuts leaves in two or more parts,
in consecutive or later cycles, each part's slots above the previous part's.

Commit, restore and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
port                   width  meaning
=====================  =====  =================================================
``cmt_count``          8x3    tags that cluster ``c`` frees this cycle, 0 to 4
``restore_valid``      1      a branch mispredicted
``restore_id``         8      the branch: [4:0] its checkpoint ID, [7:5] its
                              slot
``release_valid``      4      a branch resolved correctly, four ports
``release_id``         4x8    the branch, as for ``restore_id``
=====================  =====  =================================================

Ring, test, clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ====  ===================================================
port                width  dir   meaning
==================  =====  ====  ===================================================
``clk``             1      in    core clock, 1.05 GHz
``ring_clk``        1      in    ring clock, 100 MHz, asynchronous to ``clk``
``test_clk``        1      in    shift clock source, 800 MHz, shift mode only
``rst_n``           1      in    core reset, active low, asynchronous
``ring_rst_n``      1      in    ring reset, active low, asynchronous
``ring_in_data``    8      in    ring byte from the ring master (``ring_clk``)
``ring_in_start``   1      in    first byte of a frame
``ring_out_data``   8      out   ring byte back to the ring master
``ring_out_start``  1      out   first byte of a frame
``test_mode``       1      in    1 in shift and capture
``scan_en``         1      in    1 in shift
``scan_run``        1      in    shift clocks run while high (``test_clk``)
``scan_in``         94     in    chain inputs
``scan_out``        94     out   chain outputs
``scan_clk``        4      out   the four shift clocks, forwarded
==================  =====  ====  ===================================================

Chains 0 to 13 belong to the top and run on shift phase 0. Chains
``14 + 10*k`` to ``23 + 10*k`` belong to tile ``k`` and run on phase
``k mod 4``. The RTL ties ``scan_out`` low. Scan is stitched after the
floorplan.

Renaming rules
--------------

Within a group part, instructions are renamed in slot order. A source looks
for the latest earlier instruction of the whole decode group that writes its
register (its producer), including instructions of earlier parts.

* A source of x0 reads tag 0 and needs nothing.
* A source whose producer is in the same part and in the same cluster reads
  the producer's new tag.
* A source whose producer is in the same part and in another cluster needs a
  copy from the producer's cluster.
* Any other source reads the global map. It reads locally when its cluster's
  bit of the copy bitmap is set, and otherwise needs a copy from the home
  cluster.

Sources that need the same version of the same register in the same cluster
share one copy. Copies are numbered 0 to 3 in the order of their first reader
(slot, then source 1 before source 2). A copy allocates a tag in the consuming
cluster, and from that point that cluster holds the version.

A destination renamed in cluster ``d`` allocates a tag in ``d``, makes ``d``
the home and sets the copy bitmap to ``d`` alone. Every cluster that held the
overwritten version, ``d`` included, pushes its tag into its release queue,
and ``disp_op_old_map`` carries the overwritten copy bitmap.

Cut rules
~~~~~~~~~

The top accepts the valid instructions of the held group in slot order, and
stops before the first instruction that would

1. need a fifth copy in this part,
2. leave the part's copies, its own included, above the copy cap, even with
   no copy of its own (never applied to the first valid instruction of the
   held group, which needs at most two copies),
3. be a fifth operation of one cluster in this part,
4. be the first branch of this part while no checkpoint is free, or
5. allocate in a tile whose free count, less the part's earlier allocations
   there, is zero.

The rest stays in the top and is offered to the same rules in the next cycle,
with the map as updated by the accepted part. The free count of rule 5 is the
top's and never exceeds what the tile can allocate when the part reaches it.

For example, with ``CAP`` = 1 and a first valid instruction that needs two
copies, the part ends after that instruction, and the next one waits for the
next cycle even when it needs no copy.

Checkpoints
~~~~~~~~~~~

A part with at least one branch takes one free checkpoint, and every branch
of the part carries that checkpoint's ID. The checkpoint holds the rename
state from before the part together with the part's own updates of each
slot, so it can give the state right after any of its branches. Its mask
has one bit for each branch slot of the part, and it is live while the mask
is not empty. Taking a checkpoint toggles its generation, and the new
generation goes out in bit 4 of ``disp_op_ckpt_id``. At reset every
checkpoint is free with generation 0. Which free checkpoint a part takes is
not part of the interface.

A branch (``k``, ``g``, ``s``) on ``release_*`` or ``restore_*`` names
checkpoint ``k`` with generation ``g`` and slot ``s``. It names a live
branch when checkpoint ``k`` is live, its generation is ``g`` and bit ``s``
of its mask is set. A release or restore that names no live branch has no
effect at all.

A release of a live branch clears its mask bit. A checkpoint whose mask
becomes empty is free.

A restore of a live branch (``k``, ``g``, ``s``) returns the block to the
state right after that branch, its own destination and copies included and
the later slots of its part excluded:

* the global map, the top's allocation counts, and every tile's partial
  map, release-queue tail and free list are as they stood right after slot
  ``s``, so each tile's free list holds again every tag allocated after the
  branch;
* every checkpoint younger than ``k`` is freed;
* bits ``s`` to 7 of ``k``'s mask are cleared, and ``k`` stays live while
  an earlier branch of its part is still in the mask;
* every group or part transferred before the restore or in its own cycle
  and not yet on the dispatch outputs is dropped.

A later restore of an earlier branch of the same part, or of an older
checkpoint, is allowed and moves the state back further. A restore never
takes back a commit free.

Timing
~~~~~~

=========================================  ======================================
event in cycle t                           outcome
=========================================  ======================================
transfer, whole group accepted at once     dispatch outputs in cycle t+5
restore of a live branch presented         the top holds the restored state at
                                           the end of t+2 and every tile at the
                                           end of t+3; ``dec_ready`` is high in
                                           t+1 unless a group went into the skid
                                           or ``CTRL.hold`` was set in t, and low
                                           in t+2; from t+1 on, no dispatch valid
                                           is set until the first operation of a
                                           group transferred after the restore; a
                                           group transferred in t+1 is kept and
                                           reaches the dispatch outputs in t+6,
                                           or in t+7 when it went into the skid
restore that names no live branch          no effect; ``dec_ready`` and every
presented                                  group in flight are as without it
release presented                          a checkpoint that it frees can be
                                           taken by a part that RN2 accepts
                                           from cycle t+2 on
commit frees presented                     tags allocatable again in the tile
                                           within 4 cycles
=========================================  ======================================

Rate
~~~~

With ``b`` branches in every decode group and each checkpoint held ``L``
cycles, from the cycle in which RN2 accepts its part to the first cycle in
which RN2 can take it again, the block renames

    8 x min(1, 4 / b, 16 / L) instructions a cycle,

when nothing else cuts the groups. The four release ports bound the first
term and the 16 checkpoints the second. With a release presented in cycle
``t``, a checkpoint is free for RN2 from ``t+2``, so a branch released ``d``
cycles after its dispatch holds its checkpoint for ``L = d + 5`` cycles. At
``b = 4`` the ports are exactly full, and 8 a cycle holds only while the
releases arrive evenly.

Requests that meet
~~~~~~~~~~~~~~~~~~

========================================  =====================================
case                                      outcome
========================================  =====================================
restore and a transfer in one cycle       the transfer is dropped, together
                                          with every group still in the top or
                                          the tiles
restore in cycle t and a transfer in      the transfer comes after the restore
t+1                                       and is kept
several releases of one branch in one     its bit is cleared once
cycle
releases of several branches of one       every bit is cleared; the checkpoint
checkpoint in one cycle                   is freed if its mask is then empty
restore of (k, s) and release of (k, s)   the restore takes effect; the release
in one cycle                              has none
release of (k, s) in cycle t and restore  the restore names no live branch and
of (k, s) in t+1                          has no effect
restore of (k, s) and release of (k, r),  both take effect; ``k`` is freed if
r < s, in one cycle                       no bit below ``s`` remains
restore of (k, s) and release of (k, r),  the restore takes effect; the release
r > s, in one cycle                       has none
restore of k and release of an older      both take effect
checkpoint in one cycle
restore of k and release of a younger     the restore takes effect and frees
checkpoint in one cycle                   the younger one; the release has none
release or restore of the other           no effect
generation of a checkpoint
release or restore of a checkpoint that   no effect
is not live, or of a cleared slot
commit frees in a restore cycle           applied; a restore never takes back a
                                          free
two restores one or more cycles apart     each judged and applied in order; the
                                          second takes effect only if it names
                                          a branch still live after the first
copy-cap write in mid-traffic             takes effect from the first part that
                                          RN2 renames after the write is
                                          acknowledged on the ring
core reset (``rst_n``) alone              the core domain returns to its reset
                                          state: maps, free lists, checkpoints,
                                          counters, ``CAP`` = 4, ``CTRL``; the
                                          dispatch valid bits are low from the
                                          second ``clk`` edge after ``rst_n``
                                          falls; no group, commit, restore or
                                          release is taken until ``dec_ready``
                                          rises; ring accesses are refused
                                          (status bit 1) and a pending one is
                                          cancelled; the ring keeps passing
                                          frames. A node sees ``rst_n`` through
                                          a synchronizer, so an access whose
                                          request point (after byte 1 of a
                                          read, byte 5 of a write) comes within
                                          four ``ring_clk`` edges after
                                          ``rst_n`` falls or rises may be done
                                          or refused, and one done then may
                                          have landed before the reset or after
                                          it
ring reset (``ring_rst_n``) alone         the ring nodes clear; ``ring_out_*``
                                          is 0 from the third ``ring_clk``
                                          edge of the reset on, and
                                          ``ring_in_*`` is ignored;
                                          a request already seen by the core
                                          domain completes there; the core
                                          domain and ``CAP`` are unchanged
first frame after a ring reset            with edge 1 the first ``ring_clk``
                                          rising edge after ``ring_rst_n``
                                          rises, a frame whose start byte is
                                          on ``ring_in_*`` at edge 3 or later
                                          is taken: the nodes follow it as at
                                          any other time, and it comes back
                                          whole on ``ring_out_*``. One that
                                          starts at edge 1 or 2 is ignored:
                                          no start bit comes back for it, and
                                          its other bytes pass as loose
                                          bytes. Exact when ``ring_rst_n``
                                          rises outside the synchronizer's
                                          recovery window of edge 1; inside
                                          it, the count may start one edge
                                          later
transfer in the first cycle after reset   not taken: ``dec_ready`` is still low;
                                          the group stays offered
========================================  =====================================

Contract with dispatch and retire
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The two halves of copy ``j`` leave in the same cycle on copy lane ``j`` of
  their clusters and are paired by lane.
* A copy enters the reorder buffer ahead of the instruction at its
  ``disp_cpy_slot`` and commits like an instruction that frees nothing.
* When an instruction with a destination commits, retire adds one to
  ``cmt_count`` of every cluster set in its ``disp_op_old_map``. Counts are in
  program order and at most 4 a cluster a cycle.
* The dispatch block ignores nothing: no operation or copy of a group that
  a restore dropped ever shows a valid bit.
* Each branch is either released once or restored. A release or restore
  for a branch that a restore squashed may still arrive afterwards and is
  dropped, provided it arrives before the next live restore and no later
  than the first release of a branch with the same checkpoint and the other
  generation. One generation bit tells apart one reuse only, and a part that
  a live restore drops before dispatch takes a checkpoint that the ports
  never show.

Tile ports
----------

``rename_tile`` serves cluster ``cluster_id``. Every input from the spine is
registered at the tile's south edge (RN3), and every dispatch output comes
from a register (RN4).

Group broadcast
~~~~~~~~~~~~~~~

All fields are per slot, slot ``i`` packed as element ``i``.

==================  ======  ======================================================
port                width   meaning
==================  ======  ======================================================
``grp_valid``       8x1     slot accepted in this part
``grp_cluster``     8x3     its cluster
``grp_dst``         8x5     destination register, 0 for none
``grp_old_map``     8x8     copy bitmap of the overwritten version
``grp_old_prod``    8x4     [3]: overwritten version was written in this part,
                            [2:0]: by this slot
``grp_src1``        8x5     first source register
``grp_src2``        8x5     second source register
``grp_src1_sel``    8x5     where the first source's tag comes from
``grp_src2_sel``    8x5     where the second source's tag comes from
==================  ======  ======================================================

Source select, 5 bits: ``[4:3]`` = 0 reads the partial map at the start of
the part, 1 takes the new tag of slot ``[2:0]``, 2 takes the received tag of
copy ``[1:0]``, 3 gives tag 0 (x0).

Copy list
~~~~~~~~~

==================  ======  ======================================================
port                width   meaning
==================  ======  ======================================================
``cpy_valid``       4x1     copy ``j`` exists
``cpy_reg``         4x5     architectural register copied
``cpy_home``        4x3     sending cluster
``cpy_dest``        4x3     receiving cluster
``cpy_prod``        4x4     [3]: the version was written in this part, [2:0]: by
                            this slot; the sender then sends that slot's new tag
``cpy_slot``        4x3     slot of the first reader
==================  ======  ======================================================

Checkpoint and free count
~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ===============================================
port                     width  meaning
=======================  =====  ===============================================
``ckpt_take_branch``     8      branch slots of the part; any bit set means
                                that the part takes a checkpoint
``ckpt_take_id``         5      its checkpoint ID, generation in [4]
``ckpt_restore_valid``   1      restore of a live branch, driven from the
                                top's RS0 register
``ckpt_restore_id``      7      [3:0] the checkpoint, [6:4] the branch's slot
``free_count``           3      tags to free from the release queue, 0 to 4
=======================  =====  ===============================================

The group broadcast, copy list and take fields of one part arrive in the same
cycle. The top judges generations and masks, so a tile sees only restores
of live branches. ``ckpt_restore_*`` arrives one cycle after the restore was
presented at the top. The tile reloads at the end of the next cycle and
applies the saved slots up to the branch's at the end of the cycle after.
A part that reaches RN4 in either cycle is dropped by the tile, and neither
cycle sets a dispatch valid bit.

Dispatch, ring, test, clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile drives its own cluster's lanes with the names and widths of the top's
dispatch outputs for one cluster (``disp_op_valid`` 4x1 and so on). The ring
bytes enter on ``ring_in_data`` and ``ring_in_start`` at the west edge and
leave on ``ring_out_data`` and ``ring_out_start`` at the east edge. Other
ports: ``clk``, ``ring_clk``, ``shift_clk`` (its shift phase), ``rst_n`` and
``ring_rst_n`` (synchronous, already synchronized and registered in the top),
``cluster_id`` (3), ``test_mode``, ``scan_en``, ``scan_in`` (10),
``scan_out`` (10, tied low in the RTL).

Tile internal rules
~~~~~~~~~~~~~~~~~~~

At reset the tile of cluster ``c`` holds each register ``r`` (1 to 31) with
``r mod 8 = c`` in tag ``r div 8``. Every other tag is free: 61 in tile 0 and
60 in the others.

In RN4, for each slot of the part in order, the tile

* reads source tags as the select says; for kind 0 from the map at the start
  of the part,
* for a destination in its own cluster takes the next free tag and writes the
  map entry valid,
* for a destination in another cluster clears the map entry,
* when its bit of ``grp_old_map`` is set, pushes the tag that held the
  overwritten version into the release queue: the new tag of slot
  ``grp_old_prod[2:0]`` when that slot is in its cluster, the received tag of
  the copy of that version to this cluster when there is one, and otherwise
  the map entry at the start of the part.

For each copy the sender reads the tag of the copied version (the new tag of
``cpy_prod`` if set, else its map entry) and the receiver takes a free tag
and writes the map entry valid, ordered just before the copy's first reader.
``free_count`` pops that many tags from the head of the release queue into
the free list.

The free list is a queue. A part's allocations take tags from its head in
program order, with a copy receive just before its first reader, and tags
popped from the release queue join at its tail. The order of the queue is
not part of the interface, so a testbench checks only that every allocated
tag was free. A checkpoint saves the partial map, the release-queue tail and
the free-list head from before its part, and the part's own writes,
allocations and pushes of each slot. A restore to slot ``s`` reloads the
three and then applies the saved slots 0 to ``s`` as RN4 would, so the tags
allocated after the branch are free again, the prefetched tags are dropped
and the release queue drops the pushes of the squashed instructions. A
later restore to an earlier slot of the same part moves the head back
further, so no tag is freed twice.

Register ring
-------------

The ring carries one byte and a start bit a ``ring_clk`` cycle, through node 0
(the top), then tiles 0 to 7 (nodes 1 to 8), and back out of the top. Each
node delays the ring by one register stage. A frame is 11 bytes:

=====  =========================================================================
byte   content
=====  =========================================================================
0      start bit set; [7]: 1 write, 0 read; [6:4]: 0; [3:0]: node
1      register address
2-5    write data, least significant byte first (0 in a read)
6-9    read data, inserted by the addressed node (0 in a write)
10     status, inserted by the addressed node
=====  =========================================================================

Status bits: [0] done, [1] refused because the core domain is in reset, [2]
no register at this address (set with [0], and a read returns 0), [3] refused
because an earlier access to this node is still pending. A frame for a node
that does not exist comes back with status 0. A start bit always begins a new
frame, and frames may follow each other without a gap.

Every register lives in the ``clk`` domain. The node asks for a read after
byte 1 and for a write after byte 5, through a request and acknowledge
handshake with two-flop synchronizers. Read data is held stable while the
acknowledge is high. An access that has not finished when byte 10 passes is
reported without the done bit.

Registers
~~~~~~~~~

Every register is 32 bits. Counters count only while ``CTRL.count`` is set
and wrap.

========  ==============  ======  ======  ============================================
node      address, name   access  reset   content
========  ==============  ======  ======  ============================================
all       0x00 ``ID``     RO      node    node number in [3:0]
all       0x01 ``CTRL``   RW      0x1     [0] count: counters run; [1] clear: write 1
                                          to clear every counter of the node, reads 0;
                                          [2] hold (node 0 only): ``dec_ready`` low
0         0x02 ``CAP``    RW      4       copy cap; a write of 0 stores 1, and one
                                          above 4 stores 4
0         0x03            RO      0       groups: cycles in which RN2 accepted at
                                          least one instruction
0         0x04            RO      0       instructions accepted
0         0x05            RO      0       copies allocated
0         0x06            RO      0       stall cycles cut by rule 1 or 2 (copies)
0         0x07            RO      0       stall cycles cut by rule 3 (cluster)
0         0x08            RO      0       stall cycles cut by rule 4 (checkpoints)
0         0x09            RO      0       stall cycles cut by rule 5 (free tags)
0         0x0a            RO      0       restores that took effect
1 to 8    0x02            RO      0       operations renamed
1 to 8    0x03            RO      0       copies sent
1 to 8    0x04            RO      0       copies received
1 to 8    0x05            RO      0       tags allocated
1 to 8    0x06            RO      0       tags freed by commit
1 to 8    0x07            RO      0       restores
1 to 8    0x08 ``FREE``   RO      61, 60  tags in the free list now
0         0x0b ``TEST``   RO      none    [0] mode: the level of ``test_mode``, 0 in
                                          func and 1 in capture
========  ==============  ======  ======  ============================================

A write to a read-only register completes with status done and changes
nothing. A stall cycle is one in which the held group was cut; it counts
under the lowest-numbered rule that the cut instruction breaks.

Tile counters count every part that RN4 renames, those that a restore clears
at the dispatch pins included, but not a restore's replay. Node 0 counts
neither the part that RN2 discards in a live restore's RS0 cycle nor the
replay.

The ring reports the block's test mode in ``TEST`` and cannot set it. The
mode is chosen by ``test_mode`` and ``scan_en`` alone (see "Clocks, modes and
test"), because every ring register is a scan flop, and a mode held in one
would change as its chain shifts. ``TEST`` holds no state, so it has no
reset value of its own: a read returns the level of ``test_mode`` at the
``clk`` edge that carries out the access. It reads 0 in func and 1 in
capture. In shift ``clk`` and ``ring_clk`` are held low, so no access is
made. The tile nodes have no ``TEST`` and answer its address with status
0x05.

Clocks, modes and test
----------------------

==========  =============  ===========  ========================================
mode        ``test_mode``  ``scan_en``  clocks
==========  =============  ===========  ========================================
func        0              0            ``clk``, ``ring_clk``
shift       1              1            ``test_clk`` into the divider, phases
capture     1              0            ``clk`` (and ``ring_clk``)
==========  =============  ===========  ========================================

The divider is a ring of four flops on ``test_clk`` that passes one token.
Phase ``p`` is high while flop ``p`` holds the token, so each phase is a 5 ns
clock with a 1.25 ns high time, 1.25 ns after the phase before it. The
divider is held in reset, with no token, unless ``test_mode`` and ``scan_en``
are both high. ``scan_run``, synchronized to ``test_clk``, lets a new token
enter flop 0 when flop 3 holds the last one or the ring is empty. When
``scan_run`` falls, the last token finishes its round, so every phase gives
the same number of pulses and all four rest low afterwards. The forwarded
``scan_clk[p]`` is phase ``p``.

Shift protocol: with ``clk`` and ``ring_clk`` held low, raise ``scan_en``;
raise ``scan_run``; shift; lower ``scan_run``; wait until all four
``scan_clk`` are low for one full divider period (four ``test_clk`` cycles);
lower ``scan_en``; only then release ``clk`` and ``ring_clk``. The clock muxes
then only switch between inputs that are low.

Scan ports in shift
~~~~~~~~~~~~~~~~~~~

A chain moves one bit on each rising edge of its phase, and its ``scan_in``
and ``scan_out`` are timed at the block's pins against the rising edge of
``scan_clk[p]`` at its own pin, never against ``test_clk``. Each chain runs
on the phase of its partition (see "Top level ports").

============  ==========================================================
port          window at the pins, from a rising edge of ``scan_clk[p]``
============  ==========================================================
``scan_in``   may change from 0 to 2 ns after the edge, and the bit is
              taken at the next rising edge, 5 ns after it
``scan_out``  changes only after a rising edge and shows its new bit no
              later than 3 ns after it, so the tester samples it from
              3 ns after one edge up to the next edge
============  ==========================================================

For example, the tester drives ``scan_in[30]`` (tile 1, phase 1) between 0
and 2 ns after edge ``n`` of ``scan_clk[1]``, and the bit enters the chain at
edge ``n + 1``. The bit that ``scan_out[30]`` shows from 3 ns after edge
``n`` stays there until edge ``n + 1``, when the next one starts to arrive.

Differences from release 1.0
----------------------------

In release 1.0, ``dec_ready`` is also low in the cycle after every restore
presented on the pins, whether or not it names a live branch, because its
register falls before the top has judged the restore. A restore that names
no live branch therefore costs the decoder one cycle, and no group is
transferred in the RS0 cycle of a live restore. Everything else on this page
holds for both releases.
