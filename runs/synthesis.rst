First synthesis of the tile and the top
=======================================

We synthesized both levels at the slow corner (ASAP7 SS) with the
constraints of the layout flow, in which every clock is defined and
``test_mode`` and ``scan_en`` are free. Registers keep their names, flops
map to ``DFFHQN`` so that the layout can swap them for ``SDFH``, and the top
holds the eight tiles as instances of ``rename_tile``. ``make
build/synth/rename_tile.v build/synth/rename_top.v`` repeats the runs; how
synthesis is called is described in ``tools/README.rst``.

Slack below is the worst setup slack at ideal clocks with wires estimated
from fan-out, before any repair. Synthesis also estimates the slack after
layout (wires, tree and port buffers), which we quote where it differs.
The RTL was not yet committed, so each run names the hash of its RTL files,
and ``runs/runs.csv`` marks the last commit with a plus sign.

Result
------

The netlists handed to the layout come from RTL ``a26cab457c01`` with
``CHECKPOINTS`` = 16 (runs synth-10 and synth-11). Both were proved equal
to their RTL by the equivalence checker, the top with the tiles as black
boxes compared at their pins.

===========  ======  =========  ===========  =========  ==========  =====  =====
level        cells   registers  area (um2)   WNS (ps)   TNS (ns)    LVT    SLVT
===========  ======  =========  ===========  =========  ==========  =====  =====
rename_tile  31,428  5,336      4,548        -65        -2.2        11.5%  8.1%
rename_top   47,288  9,058      6,986        -126       -67.3       16.8%  11.2%
===========  ======  =========  ===========  =========  ==========  =====  =====

The top's count leaves out the eight tile instances. Its registers include
ten ``DFFASRHQNx1``, six in the shift divider and four in the two reset
synchronizers, which stay off the chains. Every other flop is a ``DFFHQN``,
and the only clock gates are the 16 (tile) and 17 (top) that the RTL
instantiates. By the layout estimate the tile misses 952 ps by 40 ps, on a
32-bit event counter of the ring registers, and the top just meets it.

The tile is about 17% below the plan's 38,000 cells, and the top's own logic
about 35% above its 35,000.

Threshold flavours
------------------

RVT alone was tried first, then with LVT, then with LVT and SLVT, all on RTL
``44d42f367d84``:

===========  =============  ======  ========  ==========  ===========
level        flavours       cells   WNS (ps)  TNS (ns)    SLVT share
===========  =============  ======  ========  ==========  ===========
rename_tile  RVT            31,878  -42       -1.0        0
rename_tile  RVT LVT        31,195  -61       -2.5        0
rename_tile  RVT LVT SLVT   31,428  -65       -2.2        8.1%
rename_top   RVT            52,210  -244      -411.7      0
rename_top   RVT LVT        49,005  -113      -142.4      0
rename_top   RVT LVT SLVT   48,713  -97       -41.3       12.6%
===========  =============  ======  ========  ==========  ===========

The tile does not care: its three results lie within the few percent by
which two builds of one netlist differ. The top does. Its paths into the
global-map loop (RN1 to RN2) are the longest of the block, and RVT leaves
411 ns of negative slack over its endpoints, LVT 142 ns and SLVT 41 ns. We
therefore keep all three flavours in synthesis. SLVT stays at 8% of the
tile's cells and 11 to 13% of the top's, under the limit of 25%, and the
layout's repair does not add SLVT cells.

Cluster number
--------------

On the first drop of the tile RTL (run synth-01, RVT only) the tile missed
by 706 ps, with about 4,700 endpoints, most of them checkpoint registers,
missing by 500 ps or more. Their paths started at ``cluster_id``, which the
constraints then timed as a spine input arriving 450 ps into the cycle:

::

  Startpoint: cluster_id[0] (input port clocked by clk)
  Endpoint: u_checkpoints.vector[586]$_DFF_P_
  450   450 ^ input external delay
         1473   data arrival time
         -562   slack (VIOLATED)

The top ties ``cluster_id`` to a constant, so it has no arrival time at all.
The constraints now bound it by one core period with no hold check, and the
crossing check takes it as static. On the current RTL, which no longer reads
``cluster_id`` deep in the map loop, the change moves the tile by less than
the noise (-69 ps before, -65 ps after).

Checkpoint count
----------------

We built both levels again with ``CHECKPOINTS`` = 8 in a scratch copy of
``rtl/rename_pkg.sv`` (runs synth-08 and synth-09) and compared them with
16 on the same RTL:

===========  ==================  =================  =====================
level        cells at 16         cells at 8         cells per checkpoint
===========  ==================  =================  =====================
rename_tile  31,428              27,621             476 (199 registers)
rename_top   48,713              38,440             1,284 (410 registers)
===========  ==================  =================  =====================

Eight tiles and the top thus cost 5,091 synthesized cells a checkpoint, on
top of 218,700 that do not depend on it, which gives 300,100 cells at 16.
The first placement of both levels, from the netlists of the same day,
holds 34,015 cells in a tile and 62,619 in the top, taps left out, so that
placement adds 8.6% in the tile and 26% in the top (mostly repeaters along
the spine). The
whole block then comes to 334,700 cells as placed at 16, and each
checkpoint costs about 5,750 placed cells. Nearest to 340,000 is therefore
``CHECKPOINTS`` = 16, the planned value. Clock tree and hold repair will
add to the count, which moves it closer to 340,000. Counted with the tap
cells (1,277 a tile, 3,695 in the top) the block would hold 348,700 cells,
and 14 or 15 would come nearest.

Tile port budgets
-----------------

The tile has no locked port budgets, so its own configuration gives them,
derived from the spine and the top's budgets. Times are in ps at the
952 ps period, after 30 ps of uncertainty.

Spine inputs (``grp_``, ``cpy_``, ``ckpt_``, ``free_count``, ``rst_n``) are
launched by the top's RN2 register in the spine's centre and reach the
farthest tile over about 300 um of buffered wire. With 100 ps of
clock-to-Q, about 150 ps of repeated wire (some 0.5 ps/um on M4 and M6 by
the platform's wire values) and 120 ps for the block's skew and the
eight-way broadcast, the top needs about 370 ps, and the tile's input delay
is 450 ps. That leaves the tile 472 ps to reach its RN3 registers in the
band along the south edge.

Dispatch outputs (``disp_``) leave the tile's RN4 registers. The plan gives
450 ps from such a register to the top's pin, and the top's pin has
380 ps outside. The tile keeps 200 ps of the 450 (clock-to-Q, an output
buffer and the wire to the south edge), and the top 250 ps (the drop to
the pin row, the clear gate and the port buffer). The tile's output delay
is then 952 - 30 - 200 = 722 ps, which we round to 720.

==========================  ==============  ============  ===========
ports                       modes           budget (ps)   clock
==========================  ==============  ============  ===========
spine inputs                func, capture   450 in        clk
``disp_*``                  func, capture   720 out       clk
ring ports                  func, capture   5,000         ring_clk
``cluster_id``              every mode      952 bound     none
``scan_in``, ``scan_out``   shift           2,500         shift_clk
``scan_in``, ``scan_out``   func, capture   700           clk
every other data port       shift           2,500         shift_clk
==========================  ==============  ============  ===========

The ring has half its 10 ns period on each side of a tile pin, as at the
top. The scan ports get the top's 2 ns plus 500 ps for the top's wires in
shift, and the top's 500 ps plus 200 ps in the other modes, where the tester
holds ``scan_in`` and ignores ``scan_out``. In shift the scan enable masks
functional data, but the scan flop's unconditional setup arc still times
it, so the functional ports carry the scan budget there, at the tile and
(2 ns) at the top.

Sign-off runs
-------------

``signoff run signoff/NAME.toml --only lock,design`` passed at both levels
(lock 2 of 2, design 14 of 14). ``signoff run signoff/NAME.toml --early
build/synth/NAME.v`` passed sdc, constrained and exceptions in all three
modes at both levels (8 and 11 minutes at two cores):

::

  PASS  constrained  26 of 26 items passed
          note: timed by set_max_delay alone, with no port budget: cluster_id[0], cluster_id[1], cluster_id[2]
  PASS  sdc          31 of 31 items passed
  SIGNOFF PARTIAL rename_tile (not signed off): 4 passed

The first early run of the top had no tile view yet, so paths into the
tiles were not judged. Run again with the views of the first tile
placement, it passed constrained with 26 of 26 items and 42,777 timed
endpoints. Both runs take the unstitched scan pins as allowed.

We also ran crossings and structure on the first placements. Structure
failed at both levels on one lockup latch each (``scan_lockup_9_0`` in the
tile, ``scan_lockup_11_0`` in the top), which the scan stitch puts where a
chain passes between the ring and core registers. Crossings failed in the
tile because chain 9 ended on ``u_ring_node.u_acknowledge_sync.q``, a ring
register, while ``scan_out`` is timed on ``clk`` outside shift:

::

  fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.u_acknowledge_sync.q (ring_clk) to scan_out[9] (clk)

Both configurations now list the lockup latches under ``[[allow]]`` and
take every crossing into ``scan_out`` in func and capture as one the tester
never reads. Crossings (9 and 10 items) and structure then passed at both
levels.

Still open
----------

A partial whole run on the placed databases failed, as expected before
routing, in routing (no routed net), drc and lvs (no GDS), record (no row
in ``runs/signoff.csv``) and grid: 10,694 supply pins in the tile and
17,994 in the top are on no supply net, because the cells that the scan
swap and repair add are not connected to the grid again. These stand in
``signoff/pending``. No whole run was made, so the sign-off checks of
timing, electrical limits, power, drop, equivalence, gate simulation and
the bench are still unseen. The design JSONs list the ten runs of
``tb/rename_tb.sv``, which were not run here either.

Checkpoints by group
--------------------

Runs synth-12 and synth-13 synthesize the RTL of commit 409dd72, one
checkpoint a part with saved per-slot updates, branch masks, a generation bit
on every checkpoint and four release ports, at ``CHECKPOINTS`` = 16. Both
netlists are proved equal to the RTL. The figures against the last netlists
of two checkpoints a part (main at d30507a, built on the same machine) are:

===========  =========================  =========================
figure       tile (synth-12)            top, own (synth-13)
===========  =========================  =========================
cells        27,863 (31,183 before)     41,965 (47,937 before)
flops        7,709 (5,336)              10,805 (9,064)
area         4,570.8 um2 (4,542.1)      6,632.6 um2 (7,045.7)
clock gates  16 (16)                    17 (17)
===========  =========================  =========================

The saved per-slot updates take more flops and fewer multiplexers than two
full snapshots a part, so both levels lose cells and gain flops. The top
needs 14 chains of at most 800 flops (771 each) and a tile keeps 10. Each
level is met by synthesis's estimate of the layout (9 ps to spare in the
tile, 1 ps in the top); at ideal clocks with unbuffered fan-out the worst
paths are the tile's allocation counts and the top's spare counts, which the
layout buffers.

Two RTL changes followed from the first layouts of the new RTL
(``runs/spine.rst``). With the restore judged from its input register, the
path from that register through the liveness check to every dispatch valid
output missed setup by 5.8 ps (run spine-8). Judged entirely at the pins,
it met setup by 23.4 ps in one placement (spine-11) and missed by 14.4 ps on
the pin side in the next (spine-13), because the 500 ps retire budget leaves
about 370 ps for the check and its masks can be placed far from the pins. The judgement is now split across the register:
the pins pick the named checkpoint's kept mask and generation, and RS0 picks
the branch's slot (commit 409dd72).
