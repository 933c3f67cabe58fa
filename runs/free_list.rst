Tile free list: bitmap against queue
====================================

The plan kept the tile's free tags in a 64-bit bitmap with eight prefetched
tags and a 64-bit allocation vector per checkpoint. The first synthesis of
the whole tile with that free list, at 952 ps on the slow corner's RVT
libraries with a scratch constraint file (ideal clocks, spine inputs at
450 ps), gave:

=================================  ==========  ==========
figure                             bitmap      queue
=================================  ==========  ==========
cells                              40,490      34,749
registers                          5,741       5,315
worst slack, ideal wires (ps)      -426        -62
worst slack, layout estimate (ps)  -294        +3
=================================  ==========  ==========

Picking the eight lowest free tags out of the bitmap took 958 to 1,061 ps on
its own, a whole period before any refill or restore logic. A prefix count
over 64 bits, a compare against each rank and an encoder do not fit in one
cycle at the slow corner.

The free tags now sit in a 64-entry circular queue. A part allocates in
program order, so the tags allocated after a branch are the span between the
head that its checkpoint saved and the current head, and a restore only moves
the head back. Commit never frees a tag allocated after a live branch, so
frees pushed at the tail never reach that span, and nested restores need no
clearing of other checkpoints (the case of review item R3). The 1,024
allocation-vector flops of the tile went with the bitmap.

These two syntheses ran on scratch scripts ahead of the committed synthesis
script, so their figures differ from runs/synthesis.rst (31,428 cells for the
queue version there). What they decided, the change of structure, is in the
plan's free list section. Not checked: the bitmap version was never placed.
