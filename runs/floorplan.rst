Floorplan and first placement
=============================

Both levels were floorplanned, scan-stitched and placed from the netlists of
runs synth-10 and synth-11 (``rename_tile`` 31,428 cells and 4,548.3 um2,
``rename_top`` 47,296 cells and 6,985.7 um2 besides its eight tiles). The
flow SDC was read in its layout mode, with ``test_mode`` and ``scan_en``
free, 5% early and late derates and 30 ps of setup uncertainty. Slack is the
setup slack at SS with ideal clocks, so every timing figure here is an
estimate ahead of the clock tree. The top was timed against Liberty views of
the placed, unrouted tile, which makes its figures estimates twice over.

``make layout`` rebuilds all of it in about two minutes on four threads, and
``make check-layout`` holds the result to the targets below. The scripts are
in ``flow/pnr``, with the settings of each level in ``rename_tile.tcl`` and
``rename_top.tcl``.

Tile
----

The outline comes from the synthesized cell area at 62% utilization and a
core 1.8 times as tall as it is wide, rounded to whole sites (0.054 um) and
rows (0.270 um):

==========================  ============================================
quantity                    value
==========================  ============================================
synthesized cell area       4,548.3 um2
core area at 62%            7,336 um2
core width                  sqrt(7,336 / 1.8) = 63.84, so 1,182 sites
                            (63.828 um)
core height                 1.8 x 63.828 = 114.89, so 426 rows
                            (115.020 um)
utilization                 4,548.3 / (63.828 x 115.020) = 61.95%
core margin                 1.08 um on every side (four rows)
die                         65.988 x 117.180 um (ratio 1.776)
==========================  ============================================

The plan estimated 68 x 122 um from 5,200 um2 of cells. The netlist is 13%
smaller, and the tile shrank with it.

All 646 wide ports lie on the south edge in the spine's bit order, which
``flow/pnr/pin_order.tcl`` writes out field by field. The group broadcast
comes first, slot by slot, so that each slot's fields sit under that slot's
spine wires. The clocks, resets, ``cluster_id`` and scan ports follow near the
middle of the edge (``clk`` lands at 35.1 um of 66.0), then the copy list,
the checkpoint fields, the free count and the dispatch outputs lane by lane.
The pins step 0.098 um apart and alternate between M3 and M5, so each layer
has a pin every 0.196 um, which is five M3 tracks or four M5 tracks. The nine
ring pins enter on M4 on the west edge and leave at the same heights on the
east edge, from 11.7 um up in steps of eight tracks, so that the ring crosses
each channel straight and close to the spine.

The grid has rails on M1 and M2, M5 straps 0.12 um wide in pairs every
5.4 um, and M6 straps 0.288 um wide in pairs every 5.4 um that run across the
whole tile and are its supply pins. Taps stand 25 um apart in a checkerboard
(428 taps and 852 end caps). The early sign-off runs on the placed tile and
top found every cell within the kit's 30 um of a tap, and their constraint
checks passed. Signals route on M2 to M6 and clocks on M4 to M6.
M1 is left to the cells' pins and rails.

Top
---

The tiles stand on a grid of 0.432 um in x, the least common multiple of the
site and of the M3 and M5 pitches, and of 8.64 um in y, the least common
multiple of the row and of the M4 and M6 pitches. Every copy of a tile pin
then lands on a track of the top, and the tiles can be stepped without
changing the tracks they see.

===================  ==========================================================
quantity             value
===================  ==========================================================
tile pitch           8 um channel asked, 0.432 x ceil((65.988 + 8) / 0.432)
                     = 74.304 um, so the channels are 8.316 um
side margins         6.048 um (6 um on the 0.432 um grid)
die width            2 x 6.048 + 7 x 74.304 + 65.988 = 598.212 um
tile row             above a 70 um spine and the core margin, at
                     8.64 x ceil((70 + 1.08) / 8.64) = 77.760 um
spine rows           1.08 to 74.52 um, which leaves a 3.24 um band without
                     cells under the tiles for the wires to their pins
die height           77.760 + 117.180 + 1.08 = 196.020 um
===================  ==========================================================

The tiles are found by master, and each one's cluster number is read from
the tie cells on its ``cluster_id`` pins, so tile 0 stands at the west. Rows
exist only in the spine. A row in an 8 um channel would be too short for its
taps, and the plan leaves the channels to the ring and the supply straps.

Spine height
~~~~~~~~~~~~

The plan sized the spine at about 40 um for 35,000 cells of the top's own
logic grouped within about 100 um of the centre. The netlist has about 35%
more, and timing-driven placement spreads the global map, its checkpoint
storage and their read multiplexers over the middle 230 um of the spine. At
40 um the first global route ran out of horizontal tracks over that whole
stretch, so we raised the spine in steps. These runs used the previous drop
of the top (49,803 cells) and the same scripts. Overflow counts the tracks
demanded above the capacity that the global router offers after holding back
the kit's usual 25% of each layer for detailed routing.

==========  ===========  =======  =================  ==========  ==========
spine (um)  die (um)     density  overflow M4 / M6   WNS place   WNS route
==========  ===========  =======  =================  ==========  ==========
40          598 x 161    0.60     62,814 / 68,961    -314 ps     -651 ps
40          598 x 161    0.85     143,628 / 143,723  -934 ps     -1,387 ps
40          598 x 161    0.45     77,790 / 85,676    -631 ps     -1,047 ps
60          598 x 187    0.60     1,379 / 517        -97 ps      -215 ps
70          598 x 196    0.60     314 / 47           -81 ps      -215 ps
70, band    598 x 196    0.60     237 / 37           -81 ps      -163 ps
80          598 x 204    0.60     203 / 29           -40 ps      -162 ps
==========  ===========  =======  =================  ==========  ==========

A denser placement made the 40 um spine worse, not better, and a sparser one
did not help either, so the spine itself was short of tracks. From 70 um on,
what overflows is no longer the spine's length but a few local spots inside
the central logic, and 10 um more of spine removes only a third of it. We
kept 70 um with the 3.24 um band under the tiles ("70, band"). The die grows
from the plan's 170 um to 196 um.

On the netlist of synth-11 the first global route leaves 281 tracks of
overflow on M4 and 54 on M6, all of it in the spine's centre and all against
the held-back capacity. Against the full track count the spine has no
overflow on any layer, so the review's target (zero overflow on M4 and M6 in
the spine) is met with the full tracks and missed by those figures with the
usual reserve. ``build/rename_top/3_groute_congestion.png`` shows the M4, M6
and worst-layer maps from top to bottom (blue empty, red full, magenta over,
grey a tile).

Pins
~~~~

Each cluster's 3 commit-count bits and 188 dispatch bits lie under its own
tile, in the order of the tile's dispatch pins above them, 0.336 um apart on
M5. The centre group (decode, restore, release, clocks, resets, test, scan
and ring, 391 pins) sits between the groups of clusters 3 and 4, and those
three groups share one step of 0.179 um from the west part of tile 3 to the
east part of tile 4. All 1,919 pins are on the south edge.

Power
~~~~~

The spine's rails climb through M5 straps as in the tile and through M6
straps every 10.8 um, which stay in the spine to leave M6 to the spine word.
M7 straps 0.544 um wide run in pairs every 10.8 um over the whole die and
cross every M6 pin strap of the tiles. M8 and M9 straps 1.6 um wide run in
VDD and VSS pairs centred on each row and column of the bump array. The
vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those between
M8 and M9 one of 0.114 um, to keep the arrays inside the kit's spacing rules.

The bumps stand 50 um apart, centred on the die: 11 columns at x = 49.106 +
50 i and 3 rows at y = 48.010 + 50 j, VDD where i + j is even (17 bumps) and
VSS elsewhere (16). Each feeds the M9 strap of its net 1.6 um to its side,
east for VDD and west for VSS. The floorplan log lists every feed point, for
the drop analysis's sources.

Scan
----

After the floorplan every ``DFFHQN`` flop becomes an ``SDFHx1`` of the same
threshold flavour with its name and its ``D``, ``CLK`` and ``QN`` nets, and
its ``SE`` joins ``scan_en``. The ``DFFASRHQNx1`` flops of the divider and the
reset synchronizers stay off the chains. After the first global placement
the flops of each clock domain are ordered along a serpentine across the
longer side of the core, the domains are joined, and the sequence is cut
into chains of equal length. A domain is the clock mux that a flop's clock
comes from, through buffers and clock gates, so the core and ring registers
of one level are two domains on the same shift phase. The one place where a
chain passes from the core to the ring registers gets a ``DLLx1`` lockup
latch on the core clock. No chain ends on a synchronizer's first stage.
The repair stage then builds the ``scan_en`` tree.

===========  =====  ==============================  ======  ==============  =======
level        flops  domains                         chains  longest chain   lockups
===========  =====  ==============================  ======  ==============  =======
rename_tile  5,336  core 5,253, ring 83             10      534             1
rename_top   9,048  core 8,900, ring 148            12      754             1
===========  =====  ==============================  ======  ==============  =======

Every clock gate's test enable hangs on ``scan_en`` (16 in the tile, 17 in the
top), as the RTL has it.

Placement guidance
------------------

Unguided, the timing-driven placement already puts the tile's dispatch
registers along the south edge (mean height 6 um of 117) and the RN3
registers low in the tile (mean 20 um). The partial map and the checkpoint
storage share the middle (means 57 and 67 um), and the free list and release
queue sit in the north (over 100 um). On the previous drop we tried a region
that holds the checkpoint storage in the northern 30% of the core, as the
plan draws it:

=======================  ============  ===========  ========
tile placement           HPWL (um)     WNS (ps)     TNS (ps)
=======================  ============  ===========  ========
unguided                 209,171       0            0
checkpoints north        294,271       0            0
=======================  ============  ===========  ========

Wire length rose by 41% for no slack, so the flow places without regions.
``place_regions`` in the settings keeps the mechanism for a later netlist.

Results
-------

===============================  =========  =========  ==========  ========  ======
stage                            WNS (ps)   TNS (ps)   cell area   util.     time
===============================  =========  =========  ==========  ========  ======
tile floorplan                                         4,548 um2   61.95%    2 s
tile placement                   0          0          5,188 um2   70.7%     23 s
tile views (SS, FF, TT)                                                      36 s
top floorplan                                          6,986 um2   16.0%     4 s
top placement                    -154       -365       8,664 um2   19.8%     38 s
top global route                 -188       -7,272                           13 s
===============================  =========  =========  ==========  ========  ======

Utilization counts the cells over the rows, which for the top are the spine's
alone. The scan swap and the repairs grow the tile's cells by 14%, so the
62% of the floorplan becomes 71% before the clock tree. The largest session
took under 1 GB.

The top's worst path is in the flow mode alone. The flow SDC times
``scan_en`` from phase 0 so that it gets a buffer tree, and the tile view of
tile 1 wants it 161 ps after that edge, against 315 ps through the tree. In
every sign-off mode ``scan_en`` is a constant. The worst functional path
runs from the RN2 register ``u_rename.grp_dst[2]`` to tile 0, the farthest
tile from the centre, and arrives at 563 ps against 500 ps that the tile
view allows (-63 ps), through eight buffers that the repair chose for slew
alone. This stage has no timing repair.

The tile meets timing at placement. The SLVT share is 5.8% in the tile and
9.3% in the top.

Layout check
------------

``scripts/check_layout.tcl`` reads a floorplan or placed DEF and holds it to
the outline (ratio 1.8 within 2%), the utilization at the floorplan (62%
within one point, synthesized cells over the core), every port on its edge in
the defined order, the routing layers (pins, the flow's settings and any
global-route guides, M1 to M6 in the tile and M1 to M7 in the top), the tile
row and channels of at most 10 um, the keep-out above the spine, chains of at
most 800 flops that change clock domain only at a lockup latch, the
``scan_en`` tree and the SLVT share. It fails when an input is missing or
unreadable. It was run on five broken inputs, and each failed with exit
status 1:

=============================================================  ================
broken input                                                   failing items
=============================================================  ================
tile DEF with ``grp_dst[3]`` moved east of ``grp_dst[4]``       pins south
tile DEF with one ``SI`` pin cut from its chain                scan chains
tile DEF with the lockup latch taken out of chain 9            scan chains
top DEF with tile 5 moved 3 um east                            channels, pins
a DEF that does not exist                                      could not run
=============================================================  ================

The lines it printed for them, in that order::

    pins south       FAIL  1 faults: grp_dst[4] at 2.277 um out of order
    scan chains      FAIL  2 faults: chain 5 forks or breaks after 329 flops (0 successors); 204 scan flops on no chain
    scan chains      FAIL  1 faults: chain 9 passes from cell u_core_clock_mux.u_mux to cell u_ring_clock_mux.u_mux at u_ring_node.request_address\[1\]$_DFFE_PP_ without a lockup latch
    channels         FAIL  channels 5.346 to 11.394 um, limit 10.0 um
    pins cluster 5   FAIL  6 faults: cmt_count[15] at 378.588 um, outside 380.592 to 446.526; ...
    check_layout: cannot read .../missing.def
    check_layout: FAIL (could not run)

These ran on the previous drop of both netlists. On the netlists of synth-10
and synth-11 all four checks pass.

Not done or not met
-------------------

* The top misses timing at placement by 154 ps in the flow mode and 63 ps on
  a functional path, before any timing repair.
* The spine meets zero overflow only against the full track count. With the
  usual 25% reserve, 281 tracks on M4 and 54 on M6 overflow in its centre.
* The top's die is 598 x 196 um, taller than the plan's 612 x 170 um,
  because the spine needs 70 um rather than 40 um.
* The tile views come from the placed tile with ideal clocks, and must be
  written again from the routed tile before the top is signed off.
* The static drop of either grid has not been analysed yet. Hold was not
  looked at, since there is no clock tree yet.
