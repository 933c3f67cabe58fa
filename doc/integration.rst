Rename block integration notes
==============================

``rename_top`` is a hardened block of 598.374 x 196.290 um with all 1,985
signal pins on its south edge, fed with power only from the bump array above
it. It holds eight copies of the hardened ``rename_tile`` (66.150 x 117.450
um each) and needs nothing from the chip but its clocks, resets, test
controls, supplies and the interfaces below. The ports and their behaviour
are specified in ``doc/interface.rst``, and the design with its floorplan and
clocking in ``doc/plan.rst``. These notes collect what chip integration has
to provide and to expect.


Clocks
------

==============  =========  =============================================
port            frequency  relation and use
==============  =========  =============================================
``clk``         1.05 GHz   core clock, in func and capture
``ring_clk``    100 MHz    asynchronous to ``clk``, in func and capture
``test_clk``    800 MHz    shift only, feeds the divider in the top
``scan_clk``    200 MHz    outputs, the four shift phases 1.25 ns apart
==============  =========  =============================================

No phase relation is needed between ``clk`` and ``ring_clk``. ``test_clk``
may run at any time, because the divider is held in reset unless
``test_mode`` and ``scan_en`` are both high. In shift, ``clk`` and
``ring_clk`` must be held low, and outside shift ``scan_clk`` stays low.

The block's clock trees hold the skew to 24.0 ps inside a tile and 50.3 ps
over the block, against limits of 60 ps and 120 ps (``README.rst``, "Targets
and results"). Its port budgets count from the mean
arrival of the clock at its registers, so the chip balances its own clock
against the block's insertion delay, which the timing views carry.


Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are active low and asynchronous at the pins, and are synchronized inside.
Every register behind them resets synchronously, so the clock of the domain
must run while its reset is low. Hold each reset low for at least four rising
edges of its clock. The synchronizer, the register that carries the reset to
each tile and the synchronous reset itself take three.

At power-up, assert both resets with the clocks running, ``test_mode`` and
``scan_en`` low, and release them in either order. ``dec_ready`` is low
while the core reset is active and for two cycles after it ends, and rises at
the third ``clk`` edge after ``rst_n`` rises (one edge later when ``rst_n``
rises inside the synchronizer's recovery window), unless something else holds
it. Ring accesses are refused (status bit 1) while the core domain is in
reset. An access whose request point comes within four ``ring_clk`` edges
after ``rst_n`` falls or rises may be done or refused, and one done then may
have landed before the reset or after it. Either reset may also be applied
alone at any time, with the outcome given in interface section "Requests
that meet". After a scan test, apply both resets before functional use,
because shift leaves every scan flop in an arbitrary state.


Test
----

The block is full scan with 94 chains, and shift runs on four phases of a
divided ``test_clk``. ``test_mode`` is high for the whole test, ``scan_en``
is high in shift, and ``scan_run`` starts and stops the shift clocks. The
modes are in interface section "Clocks, modes and test".

Each chain has its ``scan_in`` and ``scan_out`` bit and runs on one phase.
The tester times every scan port against the forwarded ``scan_clk`` of its
phase, with 2 ns outside the block, and never against ``test_clk``, because
the divider's start can move by one ``test_clk`` cycle.

==============  ===========  =====  ===============
chains          partition    phase  boundary clock
==============  ===========  =====  ===============
0 to 13         top          0      ``scan_clk[0]``
14 to 23        tile 0       0      ``scan_clk[0]``
24 to 33        tile 1       1      ``scan_clk[1]``
34 to 43        tile 2       2      ``scan_clk[2]``
44 to 53        tile 3       3      ``scan_clk[3]``
54 to 63        tile 4       0      ``scan_clk[0]``
64 to 73        tile 5       1      ``scan_clk[1]``
74 to 83        tile 6       2      ``scan_clk[2]``
84 to 93        tile 7       3      ``scan_clk[3]``
==============  ===========  =====  ===============

No chain is longer than 800 flops. In route-11 the longest chain of a tile
holds 771 flops and the longest of the top 772. The chain order and
the polarity of each cell come from the stitched netlist, because ASAP7's
scan flop has only an inverting output, so patterns are generated from that
netlist.

A load and unload runs as follows.

1. With ``clk`` and ``ring_clk`` held low, raise ``scan_en`` and let it settle
   across the block (the insertion delay of its buffer tree, reported by the
   layout flow).
2. Raise ``scan_run``. The first pulse of ``scan_clk[0]`` follows two to
   three ``test_clk`` cycles later, and each phase then pulses every 5 ns.
3. Shift. Drive and sample each chain against its phase.
4. Lower ``scan_run`` while ``scan_clk[0]`` is high for the last wanted
   pulse. The fall may come anywhere from two ``test_clk`` cycles before
   that pulse starts to two cycles after, and the middle of the pulse is the
   safe point. Every phase then gives exactly as many pulses as phase 0.
5. Wait until all four ``scan_clk`` have been low for a full divider period
   (four ``test_clk`` cycles).
6. Lower ``scan_en``, with ``clk`` and ``ring_clk`` still low, and let it
   settle.
7. Capture with ``clk`` (and ``ring_clk`` if the ring registers are to
   capture), and park both low again before ``scan_en`` next rises.

The clock muxes of the block switch between two inputs only while both are
low, so every rule above that holds a clock low is needed. If one is broken,
part of the block sees a glitch on its clock, and the load or the captured
response is corrupted.


Dispatch and retire
-------------------

The contract is in interface sections "Contract with dispatch and retire",
"Checkpoints", "Timing" and "Requests that meet". A few points matter most
for the blocks around it.

* The block has no ready input from dispatch. Every valid lane must be taken
  in its cycle.
* The two halves of a copy leave in the same cycle on the same copy lane of
  two clusters, and the dispatch block pairs them by lane.
* Retire adds one to ``cmt_count`` of every cluster set in a committing
  instruction's ``disp_op_old_map``, at most four a cluster a cycle, in
  program order.
* The branch unit releases each branch (``k``, ``g``, ``s``) once when it
  resolves correctly, or restores it when it mispredicts, never both. A
  checkpoint is freed only when its mask is empty, so a part with branches
  at slots 2 and 5 keeps its checkpoint until both bits are cleared, by
  releases or by a restore.
* After a restore, a restore of an earlier branch of the same part or of an
  older checkpoint is allowed and moves the state back further.
* A release or restore for a branch that a restore squashed is dropped,
  provided it arrives before the next live restore and no later than the
  first release of a branch with the same checkpoint and the other
  generation.
* A checkpoint that a release presented in cycle ``t`` frees can be taken
  by a part that RN2 accepts from ``t+2`` on. Groups with two branches keep
  8 a cycle at 16 checkpoints when each branch is released within 11 cycles
  of its dispatch (plan, "Rate").
* Cluster ``k``'s dispatch outputs and ``cmt_count`` bits sit under tile
  ``k``, so the wires to dispatch and from retire should arrive spread along
  the edge, not at its centre.

The port budgets leave the outside 430 ps for the decode inputs and
``dec_ready``, 500 ps for commit, restore and release, and 380 ps for the
dispatch outputs.

Changes in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the top only, by a functional ECO of the recovered top
of 1.2 (``runs/test_mode.rst``). For the chip:

* Node 0 of the register ring answers address 0x0b (``TEST``) with status
  done and the level of ``test_mode`` in bit 0, where it answered status
  0x05 before. Writes there complete and change nothing. No other address
  of any node changes.
* Ports, pins, pin order, outline, bumps, clock trees and the placement of
  every cell of 1.2 are kept, so the top's LEF is unchanged in content.
  Six cells are added beside node 0's read registers. The top's Liberty
  models, netlist, SPEF, DEF, GDS and mode constraints are new files of
  the ECO's build (``build/rename_top_test_mode``), and ``make handoff``
  takes them from there (``make handoff-1.2`` writes the pair of 1.2).
* The tile is the recovered tile of 1.2, and its views are the same bytes.
* Timing, power and leakage are those of 1.2 at the ports. The new paths
  have 251 ps of setup and 46 ps of hold in the stage's own timing.

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 gives cells of both levels a higher threshold flavor on the
routed layouts of 1.1 and changes nothing else (``runs/vt.rst``). For the
chip:

* Function, ports, pins, pin order, outline, bumps, placement, clock trees
  and every wire are those of 1.1, so both LEF abstracts keep their content
  and the chip's floorplan needs nothing new.
* The tile's and the top's netlists, Liberty models at SS, TT and FF, SPEF,
  DEF and GDS are new files, written from the recovered levels in
  ``build/rename_tile_vt`` and ``build/rename_top_vt``, and ``make
  handoff`` takes them from there (``make handoff-1.1`` writes the hand-off
  of 1.1). The GDS differs only in the cells' threshold implant layers.
* Timing against 1.1 on the development build: the tile at sign-off reads
  setup +29.2 ps (1.1: +29.1) and hold +8.1 ps (unchanged), the top in its
  partial run setup +17.95 ps (1.1: +17.56) and hold +4.417 ps (unchanged),
  and flat timing of the block setup +8.6 ps (1.1: +8.1) and hold +5.5 ps
  (unchanged). The port budgets, their reference registers and the skew
  (24.0 ps in a tile, 50.3 ps over the block) are those of 1.1, since no
  register and no clock cell changed flavor.
* Leakage: at TT on the workload each tile leaks 0.0196 mW (1.1: 0.0431)
  and the top's own cells 0.0994 mW (1.1: 0.343), 0.256 mW for the block
  (1.1: 0.688). At SS, summed from Liberty, the block leaks 2.20 mW (1.1:
  4.95 mW). Power on the workload falls from 4.69 to 4.66 mW a tile and from
  44.54 to 44.01 mW for the block.
* SLVT cells are 2.45% of the tile and 5.33% of the top's cells (1.1: 6.95%
  and 24.12%).

Release 1.2 was not released on its own. Its recovered tile is the tile of
release 1.3, and its recovered top is the start of 1.3's ECO.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the top only, by a functional ECO of its routed layout
(``runs/eco.rst``). For the blocks around it:

* ``dec_ready`` stays high in the cycle after a restore that names no live
  branch (a free checkpoint, a cleared slot, the other generation, or a
  branch released in an earlier cycle), so decode loses no cycle to it.
* After a live restore presented in cycle ``t``, ``dec_ready`` is high in
  ``t+1`` unless a group went into the skid or ``CTRL.hold`` was set in
  ``t``, and low in ``t+2``. A group transferred in ``t+1`` is renamed
  after the restore and can reach dispatch 5 cycles later, in ``t+6``; in
  1.0 the first group could be transferred in ``t+3``. A group transferred
  in ``t`` is still dropped when the restore is live.
* A restore and a release of the same branch in one cycle is a live
  restore, as before.
* The ports, pins, pin order, outline, bumps, clock trees and placement of
  1.0 are kept, so the top's LEF is unchanged in content and the chip's
  floorplan needs nothing new. The top's Liberty models, netlist, SPEF,
  DEF, GDS and mode constraints are new files of the ECO's build
  (``build/rename_top_eco``), and ``make handoff`` takes them from there.
  The port budgets and their reference registers are those of 1.0.
* The tile does not change: its views are the same bytes as in 1.0.

``make handoff-1.0`` still writes the hand-off of the 1.0 top.

Known deviations of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first of these is removed in release 1.1; the others stay.

* A restore that names no live checkpoint (a freed one, a cleared slot or
  the other generation) renames nothing wrongly, but it lowers
  ``dec_ready`` for one cycle, where the interface gives it no effect at
  all. Decode sees one lost cycle and must hold its group, as it does for
  any low ``dec_ready``. The bench does not check ``dec_ready`` in this
  case.
* Timed by itself with one corner loaded, the top reads 1.5 ps of setup at
  SS on the path from ``restore_id`` to the restore judgement and 3.1 ps on
  a decode input, where the sign-off run reads 17.8 ps and the routed-level
  check 7.8 ps. The port budgets count from a reference register whose
  arrival moves with the corners loaded. A chip that times the top's
  netlist at one corner should expect these figures.
* The spine still overflows the global router's derated capacity by 168
  tracks on M4 and 34 on M6. Detailed routing is clean, so this matters
  only to an ECO that must reroute in the spine.


Register ring
-------------

The ring master sends frames of 11 bytes on ``ring_in_data`` and
``ring_in_start`` with ``ring_clk`` and takes them back on ``ring_out_data``
and ``ring_out_start``. The frame, the status bits and the registers are in
interface sections "Register ring" and "Registers". Frames may follow each
other without a gap, and a returning frame is found by its start bit.

=======  ===================  =========
node     where                cluster
=======  ===================  =========
0        top, spine centre
1 to 8   tiles 0 to 7         0 to 7
=======  ===================  =========

Node 0 holds the copy cap ``CAP``, the ``CTRL.hold`` bit, which holds
``dec_ready`` low, and ``TEST``, which reads the level of ``test_mode`` (0 in
func, 1 in capture). The ring cannot set the test mode, which comes from the
``test_mode`` and ``scan_en`` pins alone. Every node holds its own event
counters.


Pins
----

All 1,985 top ports are on the south edge in the dispatch block's pin
order, which is written in ``flow/pnr/pin_order.tcl`` and is frozen with the
RTL.

==============================  =====  ==================================  ==============
group                           pins   place                               pin step
==============================  =====  ==================================  ==============
cluster ``k``, 0 to 7           195    under tile ``k``                    0.336 um on M5
decode, restore, release,       425    between the groups of clusters 3    0.170 um
scan, clock, reset, test, ring         and 4, below tiles 3 and 4
==============================  =====  ==================================  ==============

Under tile ``k`` lie cluster ``k``'s ``cmt_count`` and then its dispatch
lanes, each operation lane followed by the copy lane of the same number. The
groups of clusters 3 and 4 take the centre group's step of 0.170 um instead
of 0.336 um, so the three fit under tiles 3 and 4. The decode group runs
slot by slot.


Power
-----

The block's only feed is a VDD and VSS bump array at 50 um pitch, centred
on the die of 598.374 x 196.290 um. It has 11 columns at
x = 49.187 + 50 i um and 3 rows at y = 48.145 + 50 j um, with VDD where
i + j is even for columns 0 to 5 and where it is odd for columns 6 to 10
(16 VDD, 17 VSS), so each row ends on different nets. Each bump's pad must
join, through V9, only the M9 straps of its own net under it. The drop
analysis takes one point of a bump, on the M9 strap of its net 1.5625 um
west (VSS) or east (VDD) of its centre, so any pad that reaches that strap
meets the budget below. M8 and M9 are all power, 2 um straps of
alternating nets every 3.125 um with each bump line in the gap between a
VSS and a VDD strap, and the M9 straps are the top's supply pins. The tiles'
supply pins are M6 straps that the top joins through M7. The block has no
supply pins on its edges.

The block's static drop budget is 2.4% of the supply at the workload's power
(3% at 1.25 times that power), measured from the bumps. It is split 0.6%
inside a tile and 1.8% in the top, and the same limits hold in shift with
every scan flop toggling. The drop in the package and in the chip up to the
bumps is outside this budget. The plan's first estimate of the power was 60
to 85 mW in functional mode and about 45 mW in shift. The release run
(release-1, ``runs/release.rst``) measured the following at the typical
corner, each level's drop from its own feed.

==========================  ==========  ==========  ===========  ===========
case                        tile power  top power   tile drop    top drop
                                        with tiles  VDD, VSS     VDD, VSS
==========================  ==========  ==========  ===========  ===========
workload, sign-off ``ir``   4.69 mW     44.54 mW    0.226%,      0.461%,
                                                    0.255%       0.419%
workload, own report        4.69 mW     44.54 mW    0.311%,      0.533%,
                                                    0.331%       0.526%
shift, every scan flop      12.00 mW    127.02 mW   0.403%,      1.346%,
                                                    0.401%       1.364%
==========================  ==========  ==========  ===========  ===========

The top's figures include its eight tiles, each at its own run's power.
Added at 1.25 times each level's power, the two levels drop at most
1.07% of the supply in the workload and 2.21% in shift, against 3%
(``build/handoff/reports/ir/summary.rpt``). The own report's workload drop
lies 0.07 to 0.11 points above the sign-off command's, so it is the one to
budget with (``runs/reports.rst``, "IR drop").


Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``
from the final routed layouts, ``make handoff-reports`` adds the timing and
IR reports once they are written, and ``make check-handoff`` reads each
file back. They are build outputs, not committed. ``make release`` writes
the whole folder from a clean checkout. The layouts in it are those of
release 1.3, the recovered tile of 1.2 and the ECO top of 1.3. Setup is
signed off at the slow corner (0.63 V, 100 C) and hold at the slow and fast
corners, with the typical corner alongside.
In the names below ``LEVEL`` is ``rename_tile`` or ``rename_top``, ``C`` a
corner (SS, TT, FF) and ``M`` a mode (func, shift, capture).

====================  ===================================  ==========================================
file                  view                                 read back by
====================  ===================================  ==========================================
``LEVEL.odb``         the router's routed database         the router, beside the LEF
``LEVEL.def``         the same layout as DEF, for tools    KLayout, against the GDS
                      that cannot read the database
``LEVEL.gds``         GDS, the tile's merged into the top  KLayout: top cell, outline, pin shapes
                                                           and labels against the DEF, and the
                                                           eight tiles against the tile's GDS
``LEVEL.lef``         LEF abstract                         the router: outline and every pin shape
                                                           equal to the database's
``LEVEL_C.lib``       Liberty model, one corner a session  the timer: pins and directions equal to
                                                           the LEF's, a timing arc at every pin,
                                                           every clocked arc faster at FF than at
                                                           TT and at TT than at SS
``LEVEL.v``           routed netlist (ECO stage)           the timer, with the SDC
``LEVEL.spef``        extracted wires, for every corner    the timer, with the SDC
``LEVEL_M_C.sdc``     constraints of one mode and corner   the timer, on the netlist and SPEF
``chip_shift.sdc``    shift constraints of a chip that     the timer, on a chip of one top model,
                      holds the top's Liberty model        against flat timing of the netlists
``manifest.txt``      commit and sha256 of every file      ``sha256sum``, and no file unlisted
====================  ===================================  ==========================================

The hand-off that the requirements ask for lies in the folder as follows.

======================================  ==================================================
deliverable                             files in ``build/handoff``
======================================  ==================================================
routed databases                        ``rename_tile.odb`` and ``rename_top.odb``, with
                                        the same layouts as DEF
GDS                                     ``rename_tile.gds``, and ``rename_top.gds`` with
                                        the tile's merged in
functional timing reports               ``reports/timing/LEVEL_func_C.rpt`` and
                                        ``LEVEL_capture_C.rpt`` at SS and FF, the block
                                        flat in ``reports/flat_timing.rpt``, skew and
                                        insertion delay in ``reports/clocks.rpt``
shift timing reports                    ``reports/timing/LEVEL_shift_C.rpt`` at SS and FF,
                                        and the shift rows of the two flat files
IR reports                              ``reports/ir/func/LEVEL.rpt`` at the workload's
                                        power and ``reports/ir/shift/LEVEL.rpt`` with
                                        every scan flop toggling, each with drop maps
                                        (``LEVEL.NET.drop.png``), and
                                        ``reports/ir/summary.rpt`` with both levels'
                                        drops added at 1.25 times their power
======================================  ==================================================

The timing reports are described in ``runs/reports.rst``. Each judges
nothing by itself. The verdicts are the two whole sign-off runs of the
release.

The netlist is proved equal to the RTL through the synthesized netlist.
ASAP7 has one set of extraction rules, so one SPEF serves every corner.
The Liberty models are written from constraints without driving cells,
because the top drives the tile's pins with its own cells.

Each SDC is the level's constraints as the timer read them on the routed
layout in one mode at one corner, written out again. It needs neither
``SIGNOFF_MODE`` nor the sign-off command's ``sdc.tcl``. Every port budget
is a plain number, counted from the clock arrival at one register that the
file names (``-reference_pin``), the one whose arrival lies nearest the mean
of its clock at that corner. The files of one mode therefore differ between
corners in that register alone. In the tile's func SS file of run handoff-2,
for example, the spine inputs have ``-max 450`` and ``-min 40`` from
``u_checkpoints.g_slot[12].slot_map[184]``. The check reads each file on the
handed-off netlist and SPEF, the top linked on the tile's LEF and Liberty,
and must find the worst setup and hold slack (of all paths, of those from
the inputs and of those to the outputs) that the session that wrote it
found with the original constraints.

These SDC files serve the netlist with its SPEF and nothing else: each level
timed by itself, or the top with the tile's LEF and Liberty. They name pins
inside the level that no Liberty model has, namely the register that each
port budget counts from and, at the top, the output of each phase buffer in
the shift divider, where the shift clocks are defined. A chip that reads the
Liberty models needs none of them, because a model times each port against
the block's own clock pins. For the scan ports in shift it reads
``chip_shift.sdc`` (below).

The manifest names the commit of the tree that wrote the folder, with
``modified`` when that tree had changes. The layouts themselves are those of
the run named in ``runs/handoff.rst``.

``test_mode`` and ``scan_en`` have no timing arc in either model, because
every mode holds them constant.

The constraints assume the following at the block's edges, which the chip
must keep:

* The spine inputs of a tile change no sooner than 40 ps after the clock
  edge at the tile's registers. The top keeps this for its own spine, and a
  chip that drives a tile directly must too.
* Outside shift the tester holds ``scan_in`` and ignores ``scan_out``, so
  those ports are static there, bounded by 2 ns and with no hold check.
* In shift the tester ignores ``disp_*``, which tiles on all four phases
  drive, so they are bounded by one shift period with no hold check.
* In shift the tester drives and samples every scan port against the
  ``scan_clk`` of its chain's phase at the block's pin, never against
  ``test_clk``.


Forwarded shift clocks in a chip
--------------------------------

The top's models time each ``scan_clk[p]`` from the rising edge of
``test_clk``, through the divider and the phase's delay buffers (about 640
to 840 ps at SS and 330 to 440 ps at FF, early and late). The scan ports'
setup and hold checks and their clock-to-output arcs also count from
``test_clk``, because the phase clocks are defined inside the block and a
model has no pin for them. ``chip_shift.sdc`` gives a chip what it needs to
time the scan ports against the forwarded clocks from these models:

* ``test_clk`` at 800 MHz, and ``scan_clk_p`` generated on the model's
  ``scan_clk[p]`` pin from ``test_clk`` edges ``1 + 2p``, ``3 + 2p`` and
  ``9 + 2p``, so the timer takes each forwarded clock's latency from the
  model's arc,
* each chain's ``scan_in`` and ``scan_out`` against the ``scan_clk`` of its
  phase with 0 to 2 ns outside, as the tester sees them,
* multicycle paths of four ``test_clk`` periods for setup, and back to the
  same edge for hold, between each ``scan_clk_p`` and ``test_clk``. Without
  them the timer would capture a scan input at the next ``test_clk`` edge,
  1.25 ns after the tester launches it, where the block's register takes it
  one phase period (5 ns) later.

The chip sets ``rename_instance`` to its instance of the top before it reads
the file, and its ports must carry the block's port names (or the file is
edited to its own). The derates, drivers and loads in the file are the
block's own (5% either way, ``BUFx4`` drivers, 10 fF), for the chip to
replace with its own.

Timed this way, every scan port sees less slack than flat timing of the
netlists gives it, by the credit that flat timing gives the shared clock
path, 39 to 75 ps at SS and 19 to 39 ps at FF. The forwarded
clock and the registers of its phase share the clock path from ``test_clk``
through the divider and most of the phase's tree. Flat timing credits the
derate on that shared part once for both sides. In the chip the shared part
lies inside the model, where the timer sees only the ``test_clk`` pin as
common, so it cannot give that credit. The model is right in every other
respect: ``make check-handoff`` times all 184 scan ports through it and
finds flat slack less that credit within 7 ps, and each ``scan_clk`` latency
within 3.5 ps. In run handoff-2 the smallest hold slack through the models
is 9.6 ps at FF (``scan_in[11]``, 36.2 ps flat). The models therefore never
show a scan port more slack than it has.
