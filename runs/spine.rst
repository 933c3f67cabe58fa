Spine congestion at 16 checkpoints
==================================

The top's global route overflowed the derated capacity of the spine by 361
tracks on M4 and 82 on M6 in route-10, and the congestion map showed why:
the top's own logic sat packed under tiles 2 to 5 at the placer's target
density of 0.60, and the spine's outer thirds were nearly empty. The runs
below judged each change at global route (``build/rename_top/4_groute.log``,
lines ``spine overflow M4`` and ``M6``) and from the congestion map
(``make build/rename_top/4_groute_congestion.png``). Slack is the flow's
worst setup slack at SS after the global-route repair, or the routed-level
check (``make check-route``) where the run went on to routing.

Runs spine-1 to spine-6 used the RTL of main at d30507a (two checkpoints a
part), so that the cause could be found while the new RTL was written. Runs
spine-7 to spine-12 used the RTL at 16 checkpoints.

=========  ===========  ==========================================  ======  ======  ==================
run        RTL          change                                      M4      M6      setup at SS
=========  ===========  ==========================================  ======  ======  ==================
spine-1    d30507a      none (route-10 rebuilt, density 0.60)       385     80      -4.7 ps (groute)
spine-2    d30507a      density 0.40                                162     69      0.0 ps (groute)
spine-3    d30507a      density 0.35                                184     61      -41.9 ps (groute)
spine-4    d30507a      density 0.30                                114     13      0.0 ps (groute)
spine-5    d30507a      density 0.30, M5 straps at 10.8 um          110     62      0.0 ps (groute)
spine-6    d30507a      density 0.25                                57      10      routed, 0.0 ps
spine-7    e9258a2      density 0.60                                256     79      routed, +1.7 ps
spine-8    e9258a2      density 0.25                                76      18      routed, -5.8 ps
spine-9    e9258a2      density 0.25, storage in eight regions      2,437   1,721   -18.5 ps (groute)
spine-10   e9258a2      density 0.25, spine 78 um                   20      8       routed, -0.1 ps
spine-11   90548a2      density 0.25                                51      7       routed, +23.4 ps
spine-12   90548a2      density 0.25, spine 78 um                   20      2       routed
spine-13   a19300c      density 0.25                                137     35      routed, -14.4 ps
spine-14   409dd72      density 0.25                                107     18      routed, -1.0 ps
spine-15   409dd72      density 0.25, checkpoint control region     509     375     routed, +5.5 ps
route-11   409dd72      density 0.30                                79      17      routed, +10.8 ps
=========  ===========  ==========================================  ======  ======  ==================

The overflow moves by a few tens of tracks from run to run at the same
setting (spine-3 against spine-2), so only the large steps are read as
effects.

Placement density
-----------------

The placer fills the area next to the decode and retire pins up to its
target density before it spreads any further, so at 0.60 the top's 10,000
um2 of cells took the middle 250 um of the spine. At 0.25, which is about
the spine's average utilization, the cells spread over 500 um and the map's
red area shrank to the band below the tiles and a patch at the centre:

.. code-block:: text

   cells of the top by x (50 um bins), spine-1 (0.60) against spine-6 (0.25)
   0.60   163  505  626 1719 9305 13432 12899 10530 1715  651  279  304
   0.25   254 2156 4546 5875 7883  7131  7501  6576 5954 5272 1468  375

On the RTL of main, spine-6 routed with no violation, met setup and hold in
the flow, and its shift drop fell from 1.746% to 1.615% on VDD (1.669% on
VSS, limit 1.8%) with the current spread out. On the new RTL the same
setting (spine-8) missed setup by 5.8 ps on a path from the registered
restore through the liveness judgement to every dispatch valid output, whose
register the spread placement had pulled 130 um west of the centre. The RTL
then judged the restore as it enters its register (commit 90548a2), and
spine-11 met every mode with 23.4 ps of setup at SS. The next RTL change
(a19300c, the spare counts) placed the checkpoint control 150 um west of
the retire pins, and spine-13 missed by 14.4 ps on the path from
``restore_id`` through the judgement into its register. The judgement is
now split across the register (409dd72, ``runs/synthesis.rst``), and at 0.25
the control landed 220 um east of the pins and missed by 1.0 ps (spine-14).

Spine-15 kept the checkpoint control (281 flops) in a region of 30 x 15 um
next to the retire pins, above the pins' own buffers. Setup was met by
5.5 ps, but the region closed the busiest part of the spine to every other
cell and the overflow rose to 509 and 375 tracks. Route-11 places at 0.30
instead, which keeps the logic closer to the pins, and meets every mode
with 10.8 ps of setup at SS (``make check-route``), with 79 and 17 tracks of
overflow.

Strap thinning
--------------

Every M5 strap pair carries a via stack down to the rails on each row,
which blocks M3 and M4 tracks beside it. Spine-5 halved the M5 straps in
the spine to one pair every 10.8 um. M4 did not change (110 against 114
tracks) and M6 rose within the run-to-run spread, so the straps are not
what limits the spine, and they stayed at 5.4 um. The M7 straps were left
alone, because M7 runs north and south and shows no overflow.

Storage in regions
------------------

Spine-9 placed the checkpoint storage by architectural register, registers
1 to 31 in eight groups of four, each group's saved home and bitmap flops
(704 flops) in its own eighth of the spine along the bottom 6% of the core.
The router closes a region to every other cell, so the rest of the top's
logic was pushed back into the middle, and each group's write and restore
buses then crossed the spine to it. The overflow rose to 2,437 and 1,721
tracks, with the whole centre over capacity. A first try with regions over
the spine's whole height could not be placed at all (145% utilization
outside the regions). The plan's storage regions were dropped, and the
placement density spreads the storage instead.

Spine height
------------

With neither the straps nor the regions enough, spine-10 and spine-12 raised
the spine from 70 to 78 um, which puts the tile row at 86.40 um and the die
at 598.4 x 204.9 um (4.4% more area). The overflow fell to 20 and 2 tracks,
still not zero, and in spine-10 the wider spread cost 24 ps of setup at
global route. The 70 um spine was kept.

Result
------

The top is placed at a density of 0.30 with a 70 um spine (route-11).
Zero overflow on M4 and M6 was not reached by three different changes
(thinner straps, storage in regions, a taller spine). Route-11 leaves 79
and 17 tracks against the capacity that the global router holds back for
detailed routing, and none against real tracks. Lower densities gave less
(51 and 7 in spine-11) but left the retire path to the placement's luck,
and the 78 um spine gave 20 and 2 for 4.4% more die area. The map
shows what limits it: the band below the tiles, where every spine net
climbs to a tile pin on M5, and a patch at the centre next to the decode
pins. The router leaves no violation, and that stays the bar (row
``spine-overflow`` in ``signoff/pending``).
