Rename block plan
=================

The rename block renames up to eight integer instructions a cycle for a
server core with eight execution clusters. Each cluster has its own register
file of 64 local registers, and a source may only read a register of its own
cluster. When the latest value of a source lives in another cluster, the block
allocates a copy that moves the value into the consuming cluster before the
consumer reads it. The scheme follows the map tables, free lists and branch
checkpoints of the I-Class introduction ("Decode and Register Renaming") and
of the VROOM! overview ("Registers" and "4 Renaming Stage"), with the map
split between the top and the clusters.

The block is one top level, ``rename_top``, and eight identical hardened
tiles, ``rename_tile``, one for each cluster. The top keeps the global map,
decides copies and cuts, allocates checkpoints and broadcasts every group part
along the spine. A tile keeps its cluster's partial map, free list, release
queue and checkpoints, and drives its cluster's dispatch outputs. Everything
visible at the ports and at the ring registers is specified in
``doc/interface.rst``, and this plan refers to its sections by name.

=====  ===============  ============================  =============  ============
level  module           instances                     planned cells  placed cells
=====  ===============  ============================  =============  ============
tile   ``rename_tile``  ``u_tile_0`` to ``u_tile_7``  38,000 each    30,986 each
top    ``rename_top``   1                             48,000 own     56,247 own
=====  ===============  ============================  =============  ============

The top instantiates the tile with no parameter override and ties each copy's
``cluster_id``. ``CHECKPOINTS`` comes from ``rtl/rename_pkg.sv`` and is 16.
The placed counts come from run route-12, before the clock tree (see Size). The integration notes are in ``doc/integration.rst`` and the review
of this plan in ``doc/design_review.rst``.


Renaming scheme
---------------

Maps
~~~~

The global map in the top has one entry for each of x1 to x31, with a home
cluster (3 bits) and a copy bitmap (8 bits). The home is the cluster that
renamed the latest writer, and bit ``c`` of the bitmap is set when cluster
``c`` holds the latest value. The home bit is always set. The partial map in
a tile has an entry for each of x1 to x31 with a local tag (6 bits). x0 is
never renamed.

Each partial-map entry also has a valid bit, which equals the tile's bit of
the copy bitmap. Only an RTL assertion reads it, to check that every local
read and every copy send finds a valid entry. Nothing in the logic uses the
bit, so synthesis removes those flops, 31 in the map and 31 in each
checkpoint, and the netlist stores tags alone.

At reset register ``r`` has home ``r mod 8`` and that tile holds it in tag
``r div 8``. Every other tag is free, which gives 61 free tags in tile 0 and
60 in the others.

Sources and copies
~~~~~~~~~~~~~~~~~~

A source first looks for the latest earlier writer of its register in the
same decode group, its producer. A producer in the same part and the same
cluster gives its new tag directly. A producer in the same part but another
cluster means a copy from the producer's cluster. Only a source without such a
producer reads the global map, and it reads locally when its own cluster's
bit is set, and otherwise needs a copy from the home cluster.

The producer rule matters. Take x7 held in clusters 3 and 1. Slot 2 renames a
write of x7 in cluster 5, and slot 6 in cluster 1 reads x7. The map from
before the group still shows cluster 1 as a holder, but the value that slot 6
wants is the one slot 2 writes, so slot 6 needs a copy from cluster 5.

Sources that need the same version of a register in the same cluster share
one copy. A part carries at most four copies, fewer when the copy cap
(``CAP``) is lower. Copy ``j`` has a send half, in which the home tile reads
the tag, and a receive half, in which the consuming tile allocates a tag and
writes its map entry. Both halves leave on copy lane ``j`` of their clusters
in the same cycle and the dispatch block pairs them. There is no path from
tile to tile. A copy enters the reorder buffer ahead of its first reader and
commits like an instruction, so a tag is never freed while a copy that reads
it still waits.

Destinations and eager release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A destination renamed in cluster ``d`` makes ``d`` the home and sets the
bitmap to ``d`` alone. Tile ``d`` allocates a tag, and every tile that held
the old value, ``d`` included, clears or rewrites its entry and pushes the old
tag into its release queue. The renamed operation carries the old bitmap
(``disp_op_old_map``), so retire knows which clusters free one tag when the
instruction commits. In the example above, the write of x7 in cluster 5
pushes the old tags of clusters 1 and 3, and its old bitmap has bits 1 and 3
set.

Releasing every stale copy at once keeps each tile down to current values and
tags in flight. Without it a tile that had received copies kept them until
the next local write, and with four copies a group into the same four
clusters a tile ran short of tags and the rate fell to about 6 a cycle
(review item R4).

Free list
~~~~~~~~~

Each tile keeps its free tags in a circular queue of 64 entries of 6 bits.
Allocation takes tags from the head, and commit frees join at the tail, up
to four a cycle. A part allocates in program order, with each copy receive
just before its first reader and each destination at its own slot, so the
tags allocated after any branch are one run of queue positions that starts
at the head as it stood after that branch. The eight tags at the head wait
in prefetch registers that are refilled every cycle, so RN4 takes its tags
from registers and never waits on the queue.

The head and the tail count modulo 128, so a full queue differs from an
empty one, and the tile's ``FREE`` register reads their difference. At reset
the queue holds tags 4 to 63 in order, followed in tile 0 by tag 0.

We first planned a 64-bit free bitmap, from which RN4 picked the eight
lowest free tags, and a 64-bit allocation vector for each checkpoint. In
synthesis at the slow corner the pick alone took 958 to 1,061 ps, more than
the whole period, and the vectors cost 1,024 flops a tile at 16 checkpoints.
The queue needs neither.

Release queue
~~~~~~~~~~~~~

Each tile pushes old tags in program order and retire frees them in program
order, as a count for each cluster of up to four a cycle (``cmt_count``). The
count pops that many tags from the head of the release queue and pushes them
at the tail of the free queue. The release queue also has 64 entries of 6
bits, one for every tag, and cannot overflow because a tag in it is neither
free nor mapped. A checkpoint saves the tail, and a restore moves the tail
back, which drops the pushes of the squashed instructions while their old
tags become mapped again.

Free counts
~~~~~~~~~~~

The top counts allocations and commit frees for each tile in two separate
7-bit counters, and the free count is the reset count plus frees less
allocations. A checkpoint saves only the allocation counters, so a restore
never takes back a free (review item R1). A part's allocations enter the
counter one cycle late, and the cut reads a free count of at most eight,
enough for one part, formed from registers, so no sum waits for the cut.

A commit free presented in cycle ``t`` can count for parts that RN2 accepts
from ``t+2`` on. Such a part reaches RN4 in ``t+4``, the first cycle in
which the tile has the tag in its prefetch registers. An assertion in the
tile checks that a part never allocates more tags than the prefetch holds.

The cut
~~~~~~~

The top takes the held group in slot order and stops before the first
instruction that breaks one of the five cut rules of interface section "Cut
rules" (copies, copy cap, four operations a cluster, no free checkpoint for
the part's first branch, no free tag). The rest stays in the top and is offered again in
the next cycle against the updated map. The copy cap never cuts the first
valid instruction of the held group, which needs at most two copies, so a cap
of 1 cannot hold a group for ever (review item R6). The other rules clear at
the first slot as branches resolve and instructions commit.

Checkpoints and restore
~~~~~~~~~~~~~~~~~~~~~~~

A part that holds at least one branch takes one checkpoint, from
``CHECKPOINTS`` slots that are allocated in any order. The checkpoint saves
the state from before the part and the part's own updates of each slot. The
top saves the global map and the allocation counters, and the part's
destinations, copies and allocation counts for each slot. Each tile saves
its partial map, release-queue tail and free-queue head, and for each slot
what RN4 did in it: the map writes, the allocations (copy receives just
before their first reader) and the release-queue pushes. A branch is named
by the checkpoint's ID and its slot, so one checkpoint serves every branch
of the part.

We first took a full snapshot at each branch, two a part, and cut a part at
its third branch, so groups with three or more branches renamed below 8 a
cycle. A full snapshot for every branch would need an eight-way write
multiplexer on every checkpoint row, about a third of a tile. The saved
updates of a part cost about 508 cells a checkpoint in a tile and 1,024 in
the top (``runs/synthesis.rst``).

Each checkpoint keeps a mask of the part's branch slots and is live while
the mask is not empty. An age matrix orders the live checkpoints: when a
checkpoint is taken its row records every live checkpoint as older. A
correctly resolved branch clears its bit through ``release_*``, up to four
a cycle in any order, and the checkpoint is freed when its mask is empty
(review items R5 and R29). The top decodes each release port into a
one-hot vector of checkpoints and slots behind its input register and
clears the masks in the next cycle, so a checkpoint freed by a release
presented in cycle ``t`` can be taken by a part that RN2 accepts in
``t+2``.

Each checkpoint has a generation bit, toggled each time it is taken, and
its ID carries the bit out with every branch (review item R27). A freed
checkpoint can be taken again within a few cycles of a restore, while a
release or restore for a branch of the squashed path may still be on its
way from retire. Without the bit such a late release would clear a bit of
the new part's mask and free its checkpoint while its branch is unresolved,
and the next part would overwrite the checkpoint. The top therefore acts on
a release or a restore only when it names a live branch: the checkpoint is
live, its generation matches and the slot's bit is set. Everything else,
restores of freed checkpoints included, has no effect (review item R26).
The bit tells apart one reuse only, and a part that a live restore drops
before dispatch also takes a checkpoint that the ports never show. A late
release or restore is therefore dropped only when it arrives before the next
live restore and no later than the first release of a branch with the same
checkpoint and the other generation.

A restore of branch (``k``, ``s``) reloads the saved state of ``k`` in the
top and in every tile and then applies the saved updates of slots 0 to
``s`` through the normal map update one cycle later. Every checkpoint
younger than ``k`` is freed, bits ``s`` to 7 of ``k``'s mask are cleared,
and ``k`` is freed only when no earlier branch of its part is still in the
mask, with that cycle's releases applied first. The free queue's head
becomes the saved head plus the tile's allocations in slots 0 to ``s``, and
the prefetched tags are dropped (review item R19). The tags of later slots
and of younger parts are then the queue positions from the new head to the
present one, which still hold their tags, so each is free again exactly
once. The tail never reaches those positions, because commit never frees a
tag allocated after a live branch. A later restore of an earlier slot of the
same part, or of an older checkpoint, only moves the head further back
(review items R3 and R20). The release-queue tail and the top's allocation
counters are restored the same way.

For example, part P takes checkpoint 6 with branches at slots 2 and 5 and
allocates tag 40 in tile 1 at slot 1 and tag 41 at slot 6. A younger part
allocates tag 33 there. A restore of (6, 5) frees the younger checkpoints,
moves tile 1's head to the saved head plus one (tag 40 stays allocated, and
41 and 33 are free), and leaves checkpoint 6 live for slot 2. A later
restore of (6, 2) moves the head to the same place again, since slots 0 to
2 allocated only tag 40 in tile 1, so nothing is returned twice.

The review of this scheme found four timing faults, each now a rule of the
RTL and a row of ``doc/design_review.rst``. The allocation counters that a
checkpoint saves include the allocations of the part just before it, which
enter the counters one cycle late (R23). A reload cancels the replayed
counts of an earlier restore that are still on their way (R24). The part
that RN2 renames in the reload cycle changes nothing (R25). A restore that
names no live branch has no effect (R26).


Pipeline
--------

========  ================================  ====================================
stage     place                             work
========  ================================  ====================================
RN0       top, beside the decode pins       group register and a one-group skid,
                                            so ``dec_ready`` comes from a
                                            register
RN1       top                               producer slot of each source and
                                            destination, copy sharing, copy
                                            need of the first source of each
                                            sharing group, slot pairs in one
                                            cluster, branch slots
RN2       top                               global-map loop: cut, copy
                                            numbering, map update, checkpoint
                                            allocation and snapshots, spine
                                            word register
RN3       tile                              spine word registered along the
                                            south edge
RN4       tile                              partial-map loop: 20 reads (8
                                            sources, 8 old destinations, 4 copy
                                            sends), allocations, release queue
                                            pushes, map and snapshot writes,
                                            dispatch output registers
========  ================================  ====================================

A group transferred in cycle ``t`` is renamed by RN2 in ``t+2`` and by RN4 in
``t+4``, and appears on the dispatch outputs in ``t+5``, inside the limit of 7
cycles. The spine is one register-to-register hop from RN2 to RN3 with no
stage of its own. Both loops close in one cycle. In RN2 the destinations and
copies of one part are visible to the sources of the next, and in RN4 one
part's map writes and allocations are visible to the next part's reads. The
free list keeps eight free tags ready in registers, so allocation stays off
the map loop.

RN1 decides for the first source of each sharing group whether it needs a
copy, so that every count of the cut in RN2 starts from registers. A source
with a producer in its group needs one when the producer is in another
cluster. A source without a producer needs one unless its cluster's bit is
set in the map as it will stand after the whole held group. RN1 builds that
bit from the map register and the held slots that survive the group,
because a new group enters RN2 only in the cycle in which the held group
goes through whole. No earlier part of the new group can change the answer
either. That would take a writer of the register, which would be the
source's producer, or an earlier source of its sharing group, which shares
its copy. RN2 then only numbers the copies up to the cut and picks the map
step at the cut.

Restore timing
~~~~~~~~~~~~~~

A restore presented in cycle ``t`` is registered in the top (RS0). RS0 drives
the tiles' restore inputs directly, beside the spine word and not through it,
so the tiles are one cycle behind the top instead of two (review item R12).
The top judges whether the restore names a live branch, and a restore that
does not changes nothing.

========  ======================================================================
cycle     what happens
========  ======================================================================
``t``     ``restore_valid`` is presented. A transfer in this cycle is dropped
          if the restore is live (review item R8).
``t+1``   RS0 knows early in the cycle whether the restore is live. A live one
          reloads the top at the end of the cycle, discards what RN2 renames
          in this cycle (review item R25) and empties RN1, and RN0 and the
          skid lose what they held before. ``dec_ready`` is high unless a
          group went into the skid or ``CTRL.hold`` was set in ``t``, and a
          group transferred in this cycle is kept (release 1.1, review item
          R32).
``t+2``   The top applies the saved slots 0 to ``s`` through its map update.
          Every tile reloads at the end of the cycle and drops the part that
          reaches RN4 in it. ``dec_ready`` is low after a live restore.
``t+3``   Every tile applies the saved slots 0 to ``s`` through RN4, which
          sets no dispatch valid bit. RN2 renames the group transferred in
          ``t+1``. ``dec_ready`` is high again unless something else holds it.
``t+6``   The first group transferred after the restore (in ``t+1``) can
          appear on the dispatch outputs.
========  ======================================================================

A restore that names no live branch changes nothing, ``dec_ready``
included. In release 1.0 ``dec_ready`` was low in ``t+1`` after every
presented restore, since its next state was formed before the judgement,
and a group could first be transferred in ``t+3`` after a live one.

The top clears the dispatch valid bits from registered copies of the
restore, next to the dispatch pins, for the parts already in the tiles'
output registers. The restore reaches the top within 2 cycles and every tile
within 3, against the limit of 4.

Rate
~~~~

The block sustains eight instructions a cycle while the live checkpoints
stay within ``CHECKPOINTS`` and the releases fit the four ports. A part with
``b`` branches needs ``b`` releases, and a checkpoint is held ``L`` cycles,
from the cycle in which RN2 accepts its part to the first in which RN2 can
take it again. The rate is then

    8 x min(1, 4 / b, 16 / L) instructions a cycle

for ``b`` branches in every group. A branch released ``d`` cycles after its
dispatch gives ``L = d + 5``, since RN2 to dispatch is 3 cycles and a
release takes 2 to free its checkpoint. The workload of the requirements (a
branch in every group, four copies a group, release 8 cycles after
dispatch) holds 13 checkpoints and renames 8 a cycle. Groups of up to three
branches rename 8 a cycle with margin on the ports. At four branches the
ports are exactly full, so 8 a cycle holds only while releases arrive
evenly: three releases in one cycle and five in the next leave one queued
for good, and every later checkpoint is then held a cycle longer (review
item R29). A branch that resolves late holds its checkpoint longer, so with
``L = 20`` the rate is 6.4 at any branch density.

==================  ==================  ==========================
branches a group    release ports       instructions a cycle
                    used a cycle        (L at most 16)
==================  ==================  ==========================
0                   0                   8
1 to 3              1 to 3              8
4                   4                   8, releases evenly spread
5                   4                   6.4
6                   4                   about 5.3
8                   4                   4
==================  ==================  ==========================

The bench runs that measure the rate, with their latencies and figures, are
listed in ``runs/bench.rst``.


Register ring
-------------

The ring carries one byte and a start bit each ``ring_clk`` cycle through
nine nodes, node 0 in the top and node ``k+1`` in tile ``k``, from west to
east and back through the top. A frame is 11 bytes, with the node and
register address, write data, read data and a status byte that the addressed
node inserts. The frame and the register map are in interface sections
"Register ring" and "Registers". Node 0 holds the copy cap ``CAP``, ``CTRL``,
the top's counters and ``TEST``, and every tile node holds its own counters
and its ``FREE`` count. ``TEST`` reports the block's test mode, the level of
``test_mode``, and cannot set it. The mode stays with the ``test_mode`` and
``scan_en`` pins because the ring registers are scan flops, and a mode held
in one would change as its chain shifts.

Every register lives in the ``clk`` domain, and the node reaches it through a
request and acknowledge handshake with two-flop synchronizers. A read is
requested after byte 1 and its data is due in byte 6, five ring cycles later.
The request takes about 3 ns to cross into ``clk`` and be answered, and the
acknowledge two ring cycles to cross back, so the access finishes in about
three of the five ring cycles. A write is requested after byte 5 and reported
in byte 10, with the same margin.

Because ``CAP`` lives only in the ``clk`` domain, a core reset returns it to 4
and a ring reset leaves it as it was (review item R9). While the core
domain is in reset, a node refuses every access with status bit 1 and cancels
one already pending. The node sees the core reset through a synchronizer. A
request into a domain held in reset would never be acknowledged, and the node
would then stay busy and refuse everything after it (review item R16).


Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
enters the top asynchronously, goes through a reset synchronizer on its own
clock (asserted at once, released after two edges), and reaches each tile
through one register of the top placed under that tile. Inside the tiles and
the top both resets are synchronous, because ASAP7 has no scan flop with an
asynchronous reset, so the clocks must run while a reset is held.

Either reset can be applied alone. The outcome of each, and of an access in
the first cycle after it ends, is given in interface section "Requests that
meet". In short, a core reset returns maps, free lists, checkpoints, counters,
``CAP`` and ``CTRL`` to their reset values, holds ``dec_ready`` low for two
cycles after it ends and makes the ring refuse accesses, while the ring
keeps passing frames. A ring reset clears the nodes and leaves the core
domain running, and a request that the core domain has already seen completes
there.


Clocks and test
---------------

Clocks
~~~~~~

==============  ========================  ========  =======================
clock           source                    period    used in
==============  ========================  ========  =======================
``clk``         top pin, a tree along     0.952 ns  func, capture
                the spine to every tile
``ring_clk``    top pin, asynchronous     10 ns     func, capture
``test_clk``    top pin, divider only     1.25 ns   shift
phase 0 to 3    the divider in the top    5 ns      shift
==============  ========================  ========  =======================

The top and tiles 0 and 4 shift on phase 0, tiles 1 and 5 on phase 1, tiles
2 and 6 on phase 2 and tiles 3 and 7 on phase 3. Neighbouring tiles are on
different phases, so the shift current is spread over the die and over the
period. The modes (func, shift, capture) and their settings of ``test_mode``
and ``scan_en`` are in interface section "Clocks, modes and test".

Clock muxes
~~~~~~~~~~~

Each partition has two clock muxes behind the ``rn_clock_mux`` wrapper, one
for its core registers (``clk`` or its phase) and one for its ring registers
(``ring_clk`` or its phase). Both select the phase while ``test_mode`` and
``scan_en`` are high. The mux is a plain AND-OR gate and is only correct if
both of its inputs are low whenever the select changes. Every rule below
exists to keep it so.

Shift clock divider
~~~~~~~~~~~~~~~~~~~

The divider (``rn_shift_divider``) is a ring of four non-scan flops on
``test_clk`` that passes one token, and phase ``p`` is high while flop ``p``
holds it. It is held empty in reset unless ``test_mode`` and ``scan_en`` are
both high, so all four phases rest low outside shift. A new token enters only
while ``scan_run`` is high, after a two-flop synchronizer on ``test_clk``.
When ``scan_run`` falls the last token finishes its round, so every phase has
given the same number of pulses and all four rest low before ``scan_en`` may
fall. The first plan used a two-stage Johnson counter, which always has two
phases high and cannot stop cleanly (review items R7 and R14).

The four phases also leave the top on ``scan_clk[3:0]``. The start of the
divider can move by one ``test_clk`` cycle with the synchronizer, so the
tester times each scan port against the forwarded phase of its chain and not
against ``test_clk`` (review item R18). The constraints do the same: in shift
``scan_in`` and ``scan_out`` count their 0 to 2 ns from the rising edge of
``scan_clk[p]`` at the pin, so that pin must leave the block close to the
registers of its phase (see Clock trees).

Shift protocol
~~~~~~~~~~~~~~

The protocol is given in interface section "Clocks, modes and test". Both
``clk`` and ``ring_clk`` are held low from before every change of ``scan_en``
until it has settled, because the ring registers are behind clock muxes as
well as the core registers (review item R17). ``scan_run`` rises only after
``scan_en`` and falls before it, and ``scan_en`` falls only after the four
phases have been low for one full divider period.

Scan
~~~~

The divider and the reset synchronizer flops are non-scan flops
(``DFFASRHQNx1``) and stay off the chains. Every other register is a scan
flop (``SDFH``) with a synchronous reset. Clock gates are ``ICG`` cells behind
the ``rn_clock_gate`` wrapper, with the test enable on ``scan_en``, so every
gated register shifts.

There are 94 chains, 10 in each tile and 14 in the top, each at most 800
flops long. The chain counts follow the synthesized flop counts at 16
checkpoints with saved per-slot updates: about 7,800 flops a tile need 10
chains, and the top's flops need 14 (review item R28). The top's two added
chains run on phase 0 like its others, and the tiles' chains are numbered
after them. A chain
stays inside one partition and so on one phase, and no shift path crosses
phases.

The layout swaps every flop for a scan flop of the same threshold flavour
after the floorplan, and stitches the chains after a first global placement.
The flops of each clock domain are ordered along a serpentine across the
core, the domains are joined, and the sequence is cut into chains of equal
length. A domain is the clock mux that a flop's clock comes from, so the core
and ring registers of a partition are two domains on one phase. The one
place in each partition where a chain passes between them gets a ``DLLx1``
lockup latch on the core clock. No chain ends on the first stage of a
synchronizer. The scan shift simulation runs capture, shift and capture
again through the clock muxes and every chain end to end.

The clock trees meet 60 ps of skew inside a tile and 120 ps over the block, in
each mode and in each shift phase.

Once the tree is built, the flops of each run of a chain (between lockup
latches) are put in order again by the clock leaf that drives them, keeping
the order of the leaves along the chain. A shift from one flop to the next
on the same leaf has almost no skew, while a hop between leaves pays the
on-chip variation of both branches and needs a hold buffer at the fast
corner. In the tile this cut the hops between leaves from 3,447 to 509.
Together with the kit's hold buffers (see Clock trees), it cut the hold
buffers at the tree from 4.4% to 0.7% of cell area in the tile, and from
7.5% to 1.1% in the top (``runs/layout.rst``).

Clock trees
~~~~~~~~~~~

Each partition builds one tree behind each of its clock muxes, of RVT
buffers (BUFx4, BUFx8, BUFx12f), with a skew aim of 40 ps that leaves 20 ps
for routing, and a slew aim of 45 ps at the slow corner, which keeps
register clock pins under 60 ps at the typical corner. ``clk`` and the
phase of a partition share the tree behind the core mux, so the skew of
each shift phase is that of ``clk`` inside a tile. The top balances its own
registers against the tiles' registers, counting each tile's clock pin with
the latency of the tile's own tree as its timing view gives it. The top's
registers therefore sit about 550 ps behind ``clk`` at the slow corner, of
which about 300 ps are the tile's own tree.

Hold is repaired at the fast and slow corners together, in functional and
shift paths alike, with a margin of 8 ps in the tile (for the 4 to 6 ps that
flat timing finds worse inside a block) and 5 ps in the top. The kit's hold
buffers (``HB*xp67``), which the platform bars with its other small cells,
are allowed for this repair alone.

Forwarded shift clocks
^^^^^^^^^^^^^^^^^^^^^^

The tree builder treats each ``scan_clk`` output as one more sink of its
phase and balances it against the tiles' clock pins. The registers behind
those pins come later by the tile's own tree, about 315 ps at SS and 170 ps
at FF, so in run route-8 every pin of phases 1 to 3 led its registers by 260
to 280 ps at SS, and ``scan_clk[0]`` led the top's registers by 156 ps. A
pin that leads takes its lead from the hold slack of the scan inputs, and a
pin that lags takes it from the scan outputs, so the pin belongs in the middle
of its registers. On the route-8 layout with pin timing, ``scan_in[8]``
missed hold by 14.2 ps at FF.

After the tree is built, the clock tree stage therefore puts BUFx4 buffers
ahead of each ``scan_clk`` port buffer, one at a time, until the pin's
latency at SS reaches the middle of the window between the earliest and the
latest register of its phase, the tiles' own trees included
(``balance_forwarded_clock`` in ``flow/pnr/stage.tcl``). Each buffer adds
about 30 ps at SS, and phase 0 took 5 and phases 1 to 3 took 8 each. The
buffers are marked dont_touch so that later repairs keep them. They scale
with the corner like the tree, so one balance at SS holds at FF too. In run
scanclk-1 every pin ends within 27 ps of the mean arrival at each group of
its registers, flat across the hierarchy:

=======  ===============  ===============  ==================  ==================
phase    pin SS (ps)      registers SS     pin FF (ps)         registers FF
=======  ===============  ===============  ==================  ==================
0        770              761 top,         393                 397 top,
                          743 and 745                          393 and 387
                          tiles 0 and 4                        tiles 0 and 4
1        672              677 and 664      347                 359 and 348
2        699              687 and 695      355                 355 and 366
3        785              792 and 787      415                 422 and 414
=======  ===============  ===============  ==================  ==================

Each figure is the middle of the early and late latency from the phase's
ideal edge, and a register figure is the mean over the top's registers or
over one tile of the phase (tiles p and p + 4). The
worst scan port is then ``scan_in[3]`` (a chain of the top) with 36 ps of
hold at FF (30 ps in the sign-off command's timing), and setup has at least
1.9 ns to spare (``runs/scan_clocks.rst``).

The spine inputs of a tile change no sooner than 40 ps after the edge, the
clock to output of the top's RN2 register and its first spine buffer at the
fast corner, and the tile's constraints say so. Their hold delay is then
paid once in the top, where one cell serves all eight tiles, and the flat
timing run checks the sum.

The scan ports have no timing meaning outside shift, because the tester
holds ``scan_in`` and ignores ``scan_out``. The top bounds them by the 2 ns
of their shift budget with no hold check in func and capture, and the layout
flow times them in shift alone. The tile keeps a functional budget of 300 ps
on its scan ports.


Floorplan
---------

Tile
~~~~

At 16 checkpoints by group the tile synthesizes to 27,863 cells in
4,570.8 um2, with 7,709 flops (run synth-12), of which 5,552 are checkpoint
storage (16 checkpoints of 347 bits). The outline follows from the cell
area at 62% utilization and a core 1.8 times as tall as it is wide, rounded
to whole sites (0.054 um) and rows (0.270 um).

==========================  ============================================
quantity                    value
==========================  ============================================
core area at 62%            4,570.8 / 0.62 = 7,372 um2
core width                  sqrt(7,372 / 1.8) = 64.00 um, so 1,185 sites
                            (63.990 um)
core height                 1.8 x 63.990 = 115.18 um, so 427 rows
                            (115.290 um)
utilization                 4,570.8 / (63.990 x 115.290) = 61.96%
core margin                 1.08 um (four rows) on every side
die                         66.150 x 117.450 um = 7,769.3 um2
==========================  ============================================

The die area is a goal of the tile's sign-off configuration
(``die_area_um2`` at most 7,770 um2), so that the outline stays frozen with
the RTL.

We had first estimated a core of about 68 x 122 um from 5,200 um2 of
cells. Checkpoints by group save the per-slot updates of a part instead of
two full snapshots, so the tile has more flops than before (7,709 against
5,336) and fewer cells, and its outline grew by 0.16 x 0.27 um.

Unguided, timing-driven placement puts the dispatch registers along the
south edge and the RN3 registers low in the tile. The partial map and the
checkpoint storage share the middle, and the free list and release queue sit
in the north. Holding the checkpoint storage in the north 30% of the core
raised the wire length by 41% for no gain in slack (``runs/floorplan.rst``),
so the tile is placed without regions. Signals route on M2 to M6 and clocks
on M4 to M6, and M1 is left to the cells' pins and rails.

Top
~~~

The tiles sit in one row above the spine, tile 0 at the west, with channels
that carry only the ring and the supply straps. They stand on a grid of
0.432 um in x and 8.64 um in y, the least common multiples of the site and
the M3 and M5 pitches and of the row and the M4 and M6 pitches, so every copy
of a tile pin lands on a track of the top.

==========================  ==========================================================
quantity                    value
==========================  ==========================================================
tile pitch                  0.432 x ceil((66.150 + 8) / 0.432) = 74.304 um
channel                     74.304 - 66.150 = 8.154 um
side margins                6.048 um
die width                   2 x 6.048 + 7 x 74.304 + 66.150 = 598.374 um
spine                       70 um asked
tile row                    at 8.64 x ceil((70 + 1.08) / 8.64) = 77.760 um
spine rows                  1.08 to 74.52 um, which leaves a 3.24 um band without
                            cells under the tiles for the wires to their pins
die height                  77.760 + 117.450 + 1.08 = 196.290 um
==========================  ==========================================================

The tiles block M1 to M6, M7 runs north and south and M8 and M9 carry power,
so every east-west wire of the top runs inside the spine. Rows exist only in
the spine, because a row in a channel would be too short for its taps.

The spine's centre, under tiles 3 and 4, holds the decode, retire and test
pins. The placer spreads RN0 to RN2, the global map, the checkpoint control
and the checkpoint storage along the spine at a target density of 0.30, about
1.5 times the spine's average utilization. Storage held in regions by
architectural register overflowed far worse, because a region closes its
area to every other cell and each region's buses then cross the spine
(``runs/spine.rst``). The release-count
registers of cluster ``k`` sit under tile ``k``, next to that cluster's
``cmt_count`` and dispatch pins, and each tile's outputs drop straight down
on M5 and M7 to the pins below it. The top's own logic synthesizes to
41,965 cells and 10,805 flops in 6,633 um2 (run synth-13), and placement
grows it to 56,247 cells in about 8,800 um2 (route-12), mostly repeaters
along the spine. That fills about 20% of the spine's rows, so the spine is sized by its wires
and its spare area can take decap cells. The top routes signals on M2 to
M7.

Spine height
~~~~~~~~~~~~

The spine's busiest place is the centre, where the global map and its
checkpoint storage meet the spine word. We first counted about 1,136
east-west nets at one edge of the global map, against about 1,090 usable
tracks of M4 and M6 in a 40 um spine, on the assumption that the top's own
logic would stay within about 100 um of the centre.

====================================================  =====
nets at one edge of the global map (estimate)         count
====================================================  =====
spine word (group, copy list, checkpoint take and     425
restore)
checkpoint storage, half the map and counters, two    600
write buses and one restore bus
scan chains, resets and test controls of four tiles   90
commit counts of four clusters toward the centre      12
ring                                                  9
total                                                 1,136
====================================================  =====

The top's netlist has about 35% more cells than planned, and timing-driven
placement spreads the global map, its checkpoint storage and their read
multiplexers over the middle 230 um of the spine. At 40 um the first global
route overflowed by about 63,000 tracks on M4 and 69,000 on M6 over that
whole stretch, and a denser or sparser placement did not help. We raised the
spine in steps (``runs/floorplan.rst``, "Spine height"). At 60 um the
overflow fell to about 1,400 tracks on M4, and at 70 um to a few local spots
inside the central logic, which 10 um more would only cut by a third. The
spine is therefore 70 um, and the die 598 x 196 um instead of the planned
612 x 170 um.

The overflow counts the tracks demanded above the capacity that the global
router offers after holding back 25% to 32% of each layer for detailed
routing. At 70 um the first global route of the synth-11 netlist left 281
tracks on M4 and 54 on M6 in the spine's centre by that count, and none
against the full track count (``runs/floorplan.rst``). With setup repair in
placement, run place-4 on the current RTL leaves 507 tracks on M4 and 316 on
M6 in the spine, and no gcell edge is short of real tracks
(``runs/placement.rst``). Its congestion map shows two causes. The top's own
logic is packed into the middle third of the spine next to the decode pins,
and every spine net fans out along the south edges of all eight tiles. At
16 checkpoints a target density of 0.30 instead of 0.60 spreads the logic
along the spine and cuts the overflow from 256 and 79 tracks to 79 and 17
(route-11; 168 and 34 in route-12). Thinner M5 straps changed nothing, storage in regions made it
far worse, and a 78 um spine still left 20 and 2 tracks for 4.4% more die
area, so the spine stays at 70 um. What remains lies in the band below the
tiles and next to the decode pins (``runs/spine.rst``, review item R10).

Pins
~~~~

Every tile port except the ring bytes sits on the south edge, 646 of its 664
pins, in the spine's bit order, so each spine wire drops straight onto its
pin. The group broadcast comes first, slot by slot, so each slot's fields
sit under that slot's spine wires. The clocks, resets, ``cluster_id`` and
scan ports follow near the middle of the edge, then the copy list, the
checkpoint fields, the free count and the dispatch outputs lane by lane. The
pins step 0.098 um apart and alternate between M3 and M5, so each layer has
a pin every 0.196 um. ``ring_in_*`` enters on M4 on the west edge and
``ring_out_*`` leaves at the same heights on the east edge, so the ring
crosses each channel straight.

Every top port sits on the south edge in the dispatch block's pin order,
1,919 pins in all. Cluster ``k``'s dispatch outputs and ``cmt_count`` (191
pins) lie under tile ``k``, 0.336 um apart on M5, in the order of the tile's
dispatch pins above them. The decode, restore, release, ring, clock, reset,
test and scan ports (391 pins) lie between the groups of clusters 3 and 4,
and those three groups share a step of 0.179 um. Both orders are written in
``flow/pnr/pin_order.tcl``. They are frozen with the RTL in
``flow/pins/rename_tile_south.txt`` and ``flow/pins/rename_top_south.txt``,
written from the routed layouts by ``make pin-order``, and ``make
check-pin-order`` (part of ``make check-layout``) fails on any change.


Power
-----

A tile's grid climbs from the M1 and M2 rails through M5 straps (0.12 um)
to M6 straps (0.288 um), both in pairs every 5.4 um, and the M6 straps run
across the whole tile as its supply pins. The top carries only power on M8
and M9, in 2 um straps of alternating nets, VSS then VDD, every 3.125 um,
which is eight pairs to a bump pitch. M7 joins M8 to everything below. Over
each tile the top lays an M7 pair every 5.4 um from the tile's own origin,
with a via array at every crossing with the tile's M6 pins, so every tile
is fed at the same points (VSS 1.35 um and VDD 4.05 um from its west edge,
then every 5.4 um). In the spine M7 pairs also stand every 5.4 um and take
a fifth of its M7 tracks, of which the top's routing uses under a tenth.
The spine's own M6 straps stay at 10.8 um to leave M6 to the spine word,
and its M5 straps are 0.216 um wide.

The bumps are the only feed: 33 of them at 50 um pitch, centred on the
die, in 11 columns and 3 rows. The nets alternate along every row and
column, and the pattern flips after the middle column, so each row has one
net at its west end and the other at its east end (16 VDD, 17 VSS). A plain
checkerboard on 11 columns gives both ends of a row the same net. In run
own-3 the row over the tiles ended on VDD at both ends, the edge tiles lay
about 60 um from the nearest VSS bump of that row, and they dropped 70 mV
on VSS, where VDD's worst was 46 mV. Every bump line falls in the gap between
a VSS and a VDD strap of M9, and of M8, so a bump's pad covers straps of
both nets and joins those of its own. The drop analysis feeds each bump at
one point only, on the M9 strap of its own net nearest its centre
(1.5625 um off it), which is the least favourable feed that the pad allows.
The floorplan's log lists these points and the sign-off configuration takes
the same list.

.. image:: images/rename_top_grid.png
   :alt: M7, M8 and M9 of the top from x = 220 to 320 um and y = 30 to 130 um,
         VDD red and VSS blue, with the tile outlines and four bump pads

The picture shows M7, M8 and M9 of the routed top (run route-9) in a window
of two bump pitches across the lower edge of tile 3, with each
bump's 16 um pad and the point where the drop checks feed it.

The limit of 3% static drop at 1.25 times the workload's power is 2.4% at the
workload's power, because the drop of a linear grid scales with the current.
We give 0.6% to the tile, measured from its M6 pins, and 1.8% to the top,
measured from the bumps to every cell and every tile pin. The two shares add
because the tile's drop sits on top of the top's. The same limits hold in
shift mode with every scan flop toggling, which draws the most.

Sizing
~~~~~~

In shift with every scan flop toggling the routed block draws 144 mW at TT
(run own-3), 206 mA on each rail at 0.7 V, or about 12.5 mA a bump. The
workload draws 44.5 mW (run ir-1), so shift sizes the grid. A tile
draws 20 mA over 7,700 um2, and the top's own 45 mA is packed into the
middle 230 um of the spine, at up to about 5 uA/um2. The top's 1.8% is
12.6 mV.

Most of the top's drop comes from spreading the bump current through M8
and M9. With a share f of each layer given to one net at 0.4 ohm a square,
one net sees a sheet of about 0.4/f ohm a square, and the drop from a feed
of radius a out to the middle between bumps of one net, r = 35 um, is
about I R ln(r/a) / 2 pi. The kit allows straps of at most 2 um and gives
straps of 1 um and more 1 um of spacing, so 2 um straps every 3.125 um give
f = 0.32, or 1.25 ohm a square. A point feed (a of about 1 um, a strap's
half width) then gives about 9 mV, and the rest of the budget, under 4 mV,
goes to the steps below M8. The old 1.6 um pairs gave f = 0.03 and left M7
to carry a tile's north half up to 45 um to the nearest M8 strap.

Each step below M8 collects the current of one net over its pitch and
carries it half the pitch of the layer above, so its drop is about
j p L^2 R / 2 for a strap of R ohm/um, pitch p and run L. In the spine's
centre, at 5 uA/um2:

=====  ========  ====================  =====  ====
layer  width um  pitch of one net um   run    mV
=====  ========  ====================  =====  ====
M5     0.216     5.4                   5.4    0.8
M6     0.288     10.8                  2.7    0.3
M7     0.544     5.4                   3.1    0.1
=====  ========  ====================  =====  ====

The vias add about 1 mV, most of it in the M5 to M6 bars, and the rails and
the M2 to M5 stacks under 0.5 mV. The wider M5 straps and the M5 to M6 bars
were worth about 2 mV in trials at placement, the 5.4 um M7 pitch about
1.5 mV and the V6 cut pitch of 0.078 um about 0.6 mV
(``runs/power_grid.rst``). Routed, the top's worst drop in shift is 1.69%
on VDD and 1.63% on VSS, in the spine's centre (run own-4), and 1.04% and
1.07% with each bump fed over its 16 um pad. In the workload the sign-off
command reads 0.49% and 0.42% at the same feed points (run ir-1). The tile's own drop, fed every
5.4 um, is 0.47% (0.50% with the feed every 10.8 um). The tile's M5 straps
and rails hold most of it, so a denser tile grid would need a new tile
layout for little gain, and the tile grid is unchanged.


Timing budgets
--------------

At the slow corner the period of 952 ps leaves 922 ps after 30 ps of
uncertainty, and about 870 ps for the loops after 5% derating.

================================  ========  ===================================
path                              budget    derivation
================================  ========  ===================================
RN2 and RN4 loops                 870 ps    952 less 30 ps, less 5%
spine hop, top side               450 ps    clock to output and about 300 um
                                            of buffered wire from the spine's
                                            centre to the far tile's pins
spine hop, tile side              350 ps    922 less 450 less 120 ps of block
                                            skew, from the pin to RN3 in the
                                            south band
tile output register to top pin   450 ps    952 less 380 outside, less 30,
                                            less 5%, less about 60 ps of clock
                                            arrival at the tile's registers
of which inside the tile          200 ps    clock to output and the drive to
                                            the tile's south pin
of which in the top               250 ps    about 50 um down on M5 and M7, the
                                            restore clear gate and the pin
                                            buffer
decode inputs to RN0              470 ps    952 less 430 outside, less 30,
                                            less 5%, registered within 30 um
commit, restore, release inputs   400 ps    952 less 500 outside, less 30,
                                            less 5%, registered within 30 um
ring ports                        5 ns      half of the 10 ns ``ring_clk``
scan ports in shift               2 ns      of the 5 ns phase, against the
                                            forwarded ``scan_clk``
================================  ========  ===================================

The tile's constraints turn these into an input delay of 450 ps on its spine
ports and an output delay of 720 ps (952 less 200 less 30) on its dispatch
ports. The spine hop is about 300 um because the spine's centre lies 299 um
from the die's west edge and tile 0's westmost pins about 6 um from it.
``dec_ready`` comes from a register and meets its 430 ps like the decode
inputs. The clock trees must hold the 120 ps of block skew assumed on the
spine hop.


Size
----

The checkpoint count ``CHECKPOINTS`` (4 to 16) is the sizing parameter, set
in ``rtl/rename_pkg.sv``. With checkpoints by group a checkpoint holds 347
bits in a tile (the partial map's tags and valid bits, the release-queue
tail and the free-queue head, and the part's own allocations) and 497 in the
top (the global map and the allocation counts from before the part, and the
part's destinations and copies). It costs about 508 synthesized cells a tile
and 1,024 in the top.

``CHECKPOINTS`` is set within its range to the value whose placed cell count
(eight tiles and the top's own cells) comes nearest 340,000. Every count from
4 to 16 places the block below 340,000, so ``CHECKPOINTS`` is 16, the top of
its range, and the block stays about 11% below the requirements' estimate.
Nothing is added to reach it. Each level must also pass the sign-off size
check against its planned cells (the locked ``cells`` in
``signoff/rename_tile.limits.toml`` and ``signoff/rename_top.limits.toml``),
which allows 1.5 times that figure, and the planned cells stay as ceilings.

====================================  ===========  ===========  =============
figure at 16 checkpoints              tile         top (own)    block
====================================  ===========  ===========  =============
planned cells                         38,000       48,000       352,000
synthesized cells (synth-12, -13)     27,863       41,965       264,869
synthesized flops                     7,709        10,805       72,477
placed cells (route-12)               30,986       56,247       304,135
routed cells (route-12, top -12e)     32,730       71,951       333,791
``CHECKPOINTS`` chosen                                          16
====================================  ===========  ===========  =============

The placed counts are taken before the clock tree and the routed counts
after the ECO stage; the top's routed count is that of route-12e, route-12
with the top's ECO stage run again (``runs/layout.rst``). Both leave out the tap and end-cap cells (1,283 a tile
and 3,695 in the top) and the fill cells. Placement adds 11% to the tile and
34% to the top, where most of the added cells are repeaters along the spine.
The top's 10,805 flops need 14 scan chains of at most 800 flops and a tile's
7,709 keep its 10 chains.


Release 1.1
-----------

Release 1.1 removes the one known deviation of release 1.0 as a functional
ECO of the top. In 1.0, ``dec_ready``'s next state fell for every restore on
the pins, before the top had judged it, so a restore that named no live
branch cost the decoder a cycle. Such restores are ordinary traffic after a
mispredict, because younger branches that are already executing still
resolve, and by then their checkpoints are free or of the other generation.

The judgement is split over two cycles. In the cycle of the pins the named
checkpoint's kept mask and generation are selected into registers
(``restore_id`` to ``restore_kept`` is the top's worst path), and in the
next cycle RS0 selects the slot, so ``restore_live`` is ready early in that
cycle, and the patch uses that: ``dec_ready`` loses its term for a presented restore,
so no restore lowers it in ``t+1``. In a live restore's first
cycle only what RN0 and the skid held before is cleared, and a group
transferred in that cycle goes where a transfer always goes, into the group
register when RN0 moves on and into the skid when it does not. ``dec_ready``
then falls in ``t+2`` after a live restore only. The group register's data
multiplexers, load enable and select do not change, and no flop is added.
Decode to dispatch stays within 7 cycles, a restore within 4, and the
workload at 8 a cycle.

Two other fixes were rejected. Judging the restore before ``dec_ready``'s
register would put a 128:1 select, the generation match and the wire to
the register beside the pin behind the 500 ps input budget, on the top's
path with the least margin (review item R33). Holding a group transferred
in ``t+1`` in the skid only moves the lost cycle, because the full skid
must lower ``dec_ready`` in ``t+2`` (review item R32).

The frozen RTL and layout scripts stay as they are, so make still rebuilds
the 1.0 top. The RTL and bench changes are ``eco/rtl.patch`` and
``eco/bench.patch``, which make applies to a copy, and the ECO stage edits
the routed 1.0 top by hand on its own nets (``runs/eco.rst``). Copying the
changed registers' fan-in cones from a new synthesis would not serve,
because those cones hold RN2's cut and their gate and net names differ
(review item R35). The tile does not change.


Release 1.2
-----------

Release 1.2 recovers leakage at both levels by giving cells a higher
threshold flavor on the routed databases, and changes nothing else. In
release 1.1 the top's SLVT share is 24.12% against the 25% limit, because
the flow chose SLVT wherever a repair at zero margin asked for speed, and
many of those paths were left with slack by later stages. An SLVT cell
leaks about ten times an LVT one and a hundred times an RVT one (``INVx1``
at TT: 5.1, 0.50 and 0.05 nW), so the leakage of each level is nearly
that of its SLVT cells. The target is an SLVT share of at most 20% at the
top, with no timing margin given away.

A cell may change only to another flavor of the same cell and drive
(``_SL``, ``_L``, ``_R``). The flavors share footprint and pins and differ
only in the threshold implant layers, so no cell moves, no wire changes and
the extracted parasitics stay those of the start. The clock network keeps
its masters: the tree's buffers and inverters, the clock gates and muxes,
the shift-clock divider and the forwarded scan clocks. Registers and
latches keep their flavor as well, because a flavor moves a register's clock
pin load, the trees' arrivals move with it, and so does the register whose
arrival the top's port budgets take as their reference (``runs/vt.rst``).
Every other cell is a candidate, hold buffers included. Swaps are
ranked by leakage saved per ps of delay added, both from the slow-corner
Liberty, SLVT to LVT first. LVT to RVT comes after, since at SS it costs
about two and a half times the delay for a tenth more saving (``BUFx2``
+5.9 ps to LVT and +15.5 ps to RVT).

The recovery is a stage of its own at each level, run by make from the
routed database as make rebuilds it: the tile of 1.0 first, then the ECO
top of 1.1 with the recovered tile's views. The stage times func at SS for
setup and at SS and FF for hold, with the sign-off constraints, OCV and
uncertainty. The layout flow's merged mode is no superset of func, and
capture times the same paths as func. It keeps a swap only when every
endpoint that the swap can slow keeps at least the guard, or its slack
before where that was less, every hold slack keeps 15 ps or its value
before, and no slew, capacitance or fanout limit is broken. The guard is
the largest of 20 ps, the level's worst setup slack at the start in the
stage's own timing, and the level's worst setup at sign-off in 1.1, so the
stage cannot end below its start and no path it slows should end below
1.1's figure at sign-off. The stage fails if it ends below its start.
Passes repeat until one finds no swap left.

Single-level timing is not enough at the boundaries (review items R38 and
R39), so each round of the stage is followed by flat timing of the whole
block, the tile's netlist under every ``u_tile_k``, in func, capture and
shift at SS and FF. An endpoint that falls below the guard, or below its
slack before where that was lower, holds the swapped cells on and beside
its path, and for setup every cell of its fan-in cone, at their old flavor,
and the stage runs again from the start with those cells held. The
top's stage also times its dispatch outputs against 420 ps, as the flow's
last repair does, because flat timing takes their reference up to 40 ps
earlier. The tile is accepted only when flat timing with it reads no worse
than 1.1's (+8.1 ps setup, +5.5 ps hold), and its views (netlist, Liberty
at SS, TT and FF, SPEF, GDS) are then written again from the recovered
tile for the top.

Each level has its own sign-off configuration, ``rename_tile_vt`` and
``rename_top_vt``, with the locked limits, a ``[frozen]`` table that keeps
ports, logic, clock tree, placement, pins, pin order, outline and every
routing and via layer of the start, goals that hold cells added, removed
and moved and nets rerouted at 0, and the worst setup and hold and the
power at least as good as 1.1's. A fault at each level swaps one SLVT cell
on the worst setup path to RVT and must fail. Sign-off's slack still
passes with one such swap, and a goal cannot be named as the check that
catches a fault, so the own end check of the recovery catches it: the
level, read from its DEF, in the stage's own timing against the stage's
start. The tile's design runs the
tile in place inside the patched top RTL, because the locked 1.1 bench
fails on the 1.0 top by design (review item R41).

Release 1.3
-----------

Release 1.3 gives the register ring the block's test mode, as ``TEST`` at
node 0 (review item R42, "Register ring" above). It is a functional ECO of
the recovered top of 1.2, and the tile does not change. The RTL change is
a patch of node 0's read side, applied after release 1.1's, and the bench's
change is a patch of its own after the locked benches. Both registers that
take node 0's read result load through a mux cell, so the stage puts the
decode of 0x0b, and with ``test_mode`` for bit 0, into the data input of
each mux. Nothing else in the top moves. The top's configuration
``rename_top_test_mode`` keeps ports, pins, pin order, outline, clock tree
and placement of 1.2, bounds the cells added and the nets rerouted, and has
two RTL faults that the bench must catch. The tile is signed off again with
``rename_tile_vt``.


RTL freeze
----------

The RTL was first frozen at commit 956ba54, after the first pass of both
levels to GDS and sign-off. It is frozen again at 16 checkpoints by group,
with the RTL of commit 409dd72 and the pin order of both south edges in
``flow/pins`` of commit 0ff3314, because the release rate and the review of
the first freeze asked for the change (``runs/synthesis.rst``, "Checkpoints
by group"). An RTL change after freeze needs a reason from a report, a
review or a failing test, and is recorded in ``runs/`` with that reason.


Open items
----------

* The 70 um spine still overflows against the capacity that the global
  router keeps for detailed routing, by 168 tracks on M4 and 34 on M6 in run
  route-12 (see Spine height), although the router then routes it with no
  violation (review item R10).
* At four branches a group the release ports are exactly full, so the rate
  of eight a cycle holds only while releases arrive evenly (see Rate).
