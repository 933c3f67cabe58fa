Placement runs
==============

Every run below took both levels from the netlists of synthesis through the
floorplan, the scan swap, timing-driven placement, chain stitching, repair and
legal placement, and the top on to global routing (``make layout``). Slack is
setup slack at SS with ideal clocks, 5% early and late derates and 30 ps of
uncertainty, read from ``build/rename_tile/2_place.log``,
``build/rename_top/2_place.log`` and ``build/rename_top/3_groute.log``. The
top is timed against Liberty views of the placed tile. The target of this
stage is a worst slack no lower than -48 ps (5% of 0.952 ns) at both levels.

==========  ========  ===========  ============  ===========  ===========  ==========================
run         RTL       tile WNS/TNS top WNS/TNS   top WNS/TNS  spine over-  note
                      placed (ps)  placed (ps)   groute (ps)  flow M4/M6
==========  ========  ===========  ============  ===========  ===========  ==========================
place-1     154b166   0 / 0        -154 / -396   -174 / -8800 430 / 108    slew repair only
place-2     154b166   0 / 0        -513 / -989   -523 / -1014 not read     setup repair added
place-3     154b166   0 / 0        0 / 0         -60 / -492   584 / 295    test controls untimed
place-4     ad5da21   0 / 0        0 / 0         -81 / -589   507 / 316    release one cycle sooner
place-5     1791026   0 / 0        0 / 0         -81 / -589   507 / 316    supplies of added cells
==========  ========  ===========  ============  ===========  ===========  ==========================

place-1
-------

The worst path of the top ran from the spine word register in the centre of
the spine to the pins of tile 0, 300 um away:

.. code-block:: text

   u_rename.grp_dst[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   68.5
   ... eight buffers (rebuffer*, max_length*, load_slew*)  572.1  u_tile_0/grp_dst[2]
   library setup time (tile view)                       -421.8
   slack                                                 -71.9

The tile decodes the part between its pins and its RN3 registers, so its view
asks for the spine word 422 ps before the edge. The wire had only slew repair,
which left chains of BUFx2 and BUFx3 cells at 50 to 90 ps each. The fix was
setup repair (``repair_timing -setup``) in the placement script, ahead of the
legal placement.

place-2
-------

With setup repair in, the worst path became one that sign-off never times:
``scan_en`` from the edge of shift phase 0 into tile 2 on phase 2, through
sixteen buffers, at -513 ps. In the layout flow the constraints left
``test_mode`` and ``scan_en`` free and gave them an input delay on phase 0, so
repair chased the scan enable tree and paths from one phase to another. Every
sign-off mode holds both inputs constant, every chain stays within one
partition and so within one phase, and in shift every flop takes its scan
input. The layout-flow constraints now set a false path from ``test_mode`` and
``scan_en`` and between different shift phases, with those reasons beside
them, and the scan enable fanout still gets its buffer tree from the slew and
fanout repair (largest fanout 33 at the top and 65 in the tile after place-3).

place-3 and place-4
-------------------

Both levels meet at placement. At global routing the top reads -60 ps
(place-3) and -81 ps (place-4), still on spine paths into the tiles, with the
wires now priced by their global routes. place-4 carries the RTL change that
frees a released checkpoint one cycle sooner; the top's synthesis estimate
fell to -279 ps with it, and placement with setup repair closed it again.

Global routing leaves 1,178 tracks of overflow on 1,102 gcell edges in
place-4, 507 of them on M4 and 316 on M6 in the spine, measured against the
capacity less the router's 25% to 32% reserve. No edge is short of real
tracks, and 0.4% of the die is above 100% of what detailed routing can fill.
The congestion map (``make images`` copies it to
``doc/images/rename_top_congestion.png``) shows two causes: the top's own
logic is packed into the middle third of the spine next to the decode pins,
and every spine net fans out along the south edges of all eight tiles, which
gives a red band under the tiles. Zero overflow on M4 and M6 in the spine is
not reached yet; the next layout work spreads the centre's logic and gives the
pin band room, ahead of detailed routing.

Placed cells
------------

From ``make check-layout`` on place-3: 34,258 cells a tile (taps and end caps
aside) and 59,587 in the top, 333,651 in total at ``CHECKPOINTS`` = 16. The
plan aims at about 340,000, and each checkpoint costs about 5,750 placed cells
across the block (runs/synthesis.rst), so 16 stays the nearest value within 4
to 16. SLVT cells are 5.8% of the tile and 9.3% of the top.

place-5
-------

The sign-off command's grid check found 10,694 supply pins in the tile and
17,994 in the top on no net: the scan swap and the repairs add cells after the
power grid connects its cells. The placement script now connects the
supplies again before it saves. The grid check then passed on both placed
levels (``--only grid``), and every slack and overflow figure came out as in
place-4.
