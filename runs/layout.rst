Clock tree and routing runs
===========================

Every run below took a level from its placed database through the clock
trees, global routing, detailed routing, the ECO stage and the GDS merge
(``make layout``). Slack is read from the stage logs under
``build/rename_tile/`` and ``build/rename_top/`` in the layout flow's own
mode, in which every clock is defined and ``test_mode`` and ``scan_en`` are
free, with the slow (SS) and fast (FF) corners loaded together: setup at SS
and hold at either corner, on estimated wires up to global routing and on
extracted wires after detailed routing. Hold-buffer area is the area of the
cells that hold repair adds (named ``hold*``) over all cell area, fillers
and taps left out. The sign-off runs time each mode and corner on its own
(``runs/signoff_excerpts.rst``).

=========  ========  ======================  ===============  ===============  =======  ==========================
run        level     stage reached           setup WNS (ps)   hold WNS (ps)    hold     note
                                                                               buffers
=========  ========  ======================  ===============  ===============  =======  ==========================
route-1    tile      tree                    0                -76 before       4.8%     spine inputs at 0 ps
                                                              repair
route-2    tile      GDS                     0                +5.7             5.2%     spine inputs at 40 ps
route-2    top       detailed route          0                +6.2             10.3%    0 router violations
route-3    tile      tree                    -250             -82              5.3%     chains by clock leaf,
                                                                                        budgets read twice
route-4    tile      ECO                     0                -2.4             1.2%     budgets read once
route-5    top       tree                    -85              +8.0             1.2%     SLVT 26.4%
route-6    tile      GDS                     0                +8.8             1.3%     300 ps scan budgets
route-6    top       ECO                     -4.9             -54.8            2.06%    scan inputs squeezed
route-7    top       GDS                     +12.2            +6.5             2.4%     static scan ports,
                                                                                        divider on the root
route-8    tile      GDS, views              0                +8.8             0.75%    ports buffered
route-8    top       GDS, views              0                +5.4             2.98%    ports buffered
scanclk-1  top       GDS                     0                +5.4             2.25%    scan_clk balanced
                                                                                        (``runs/scan_clocks.rst``)
=========  ========  ======================  ===============  ===============  =======  ==========================

route-1 and route-2: hold at the tile's ports and along the chains
--------------------------------------------------------------------

The first tree of the tile was balanced (a spread of 14 ps over its 5,253
``clk`` registers at SS), yet 2,389 ends missed hold by up to 76 ps, and
repair added 3,287 buffers, 4.8% of the cell area. Two kinds of path made
them. The spine inputs had a minimum delay of 0 ps against the mean clock
arrival, so each capture register later than the mean missed by its lateness
plus 5% of its 300 ps latency on each side:

.. code-block:: text

   266.8  u_checkpoints.g_slot[4].slot_map[140]$_DFF_P_/CLK  (reference, early)
     0.0  input external delay
   268.5  slot_src2_select[11]$_DFF_P_/D
   321.5  slot_src2_select[11]$_DFF_P_/CLK  (late)
   -76.2  slack

The tile now assumes that the spine changes no sooner than 40 ps after the
edge, which the top's RN2 register and its first spine buffer give at the
fast corner, so that the delay is paid once in the top for all eight tiles
(route-2). That alone left 3,129 hold buffers. A count of what each hold
buffer fed in route-2 found that 2,895 of the tile's 3,676 hold cells and
10,285 of the top's 13,724 fed the scan input of a flop: the chains had been
stitched by place before the tree, so that most neighbours sat on different
leaves of it and paid the on-chip variation of both branches.

route-3 and route-4: chains in clock-leaf order
-----------------------------------------------

``scan_reorder`` (``flow/pnr/scan.tcl``) now puts the flops of each run of a
chain in the order of their clock leaves once the tree is built. The tile's
hops between leaves fell from 3,447 to 509. In route-3 the hold buffers still
came to 5.3%, with inputs missing hold by up to 355 ps. The constraints are
read once before the tree and again after it, so that the port budgets follow
the tree, and the layout flow adds the second budget of a port (functional
and shift) with ``-add_delay``. The second reading therefore kept the first
reading's budgets, which count from the ideal edge. Only the second budget of
a port is now added (route-4), and the tile's hold buffers came to 0.7% at
the tree.

In route-4 one end was left after routing: ``scan_in[8]`` to its first flop
missed hold by 2.4 ps at FF, with 31 ps of setup left under the 700 ps
functional budget of the scan port, so the ECO found no buffer that fitted.
The scan ports only time the flops' unconditional arcs in func and capture
while the tester holds them, so the tile's functional scan budget went to
300 ps.

route-5 to route-7: the top
---------------------------

On route-5 views the top's setup repair could not close its scan outputs
under a 300 ps functional budget (-85 ps at ``scan_out[90]``) and turned a
quarter of the top's cells to SLVT (26.4%) trying. With 100 ps at the top's
scan ports (route-6) setup closed at the tree with 12.5% SLVT, but after
global routing the tiles' scan inputs of phases 1 to 3 missed hold by up to
113 ps, and the ECO left -54.8 ps of hold and -4.9 ps of setup:

.. code-block:: text

   u_tile_3/scan_in[1]   hold -113.6 ps, 1,339 hold buffers added, unmet
   RSZ-9488: 53 endpoints that miss hold take setup slack

The top has no register of its own on phases 1 to 3, so those chains' scan
inputs count from the ideal phase edge, and the tiles' flops take the edge
about 0.8 ns later. Their paths need that much delay for hold in shift,
while the functional budget on ``clk`` allowed less. Outside shift the tester
holds the scan inputs and ignores the outputs, so in func and capture the
top now bounds them by one period with no hold check, as static ports, and
the layout flow times them in shift alone (route-7). A first form of route-7
also kept the bound in the layout flow, where it counted the 2 ns shift budget
against the period (-2,094 ps at the tree), and was stopped.

route-8: ports buffered, the final pass
---------------------------------------

The sign-off command's electrical check on the route-6 tile found 200 ports
that met logic with no buffer between (``fail port_buffers``). Placement now
puts a buffer on every input and output port (449 input and 207 output
buffers in the tile). The top's scan ports outside shift are bounded by the
2 ns of their shift budget instead of one period, since the top's own chain
11 ends 300 um from its port (-517 ps under 952 ps in route-7). Both levels
then closed every mode in the routed-level check (``make check-route``):

.. code-block:: text

   rename_tile func/setup/SS    pass  worst slack 28.1 ps    (route-6: same check)
   rename_top  func/setup/SS    pass  worst slack 23.1 ps
   rename_top  shift/setup/SS   pass  worst slack 89.2 ps
   rename_top  func/hold/FF     pass  worst slack 5.4 ps
   rename_top  drc              pass  0 router violations

============================  ==============  ==============
figure (route-8)              tile            top
============================  ==============  ==============
cells (taps, fill left out)   36,523          74,533
cell area                     5,421.5 um2     10,038.0 um2
hold buffers                  0.75%           2.98%
SLVT cells                    3.02%           18.43%
spine overflow M4 / M6                        118 / 39 tracks
router violations             0               0
flow hold WNS (SS and FF)     +8.8 ps         +5.4 ps
============================  ==============  ==============

The routed-level check was seen to fail on a bad input: the tile's
constraints with the spine budget taken out and ``clk`` at 600 ps gave
``func/unconstrained FAIL 377 unconstrained endpoints`` and
``func/setup/SS FAIL worst slack -329.3 ps``, and exited 1.

Not done in these runs: the top's shift drop was not brought within its
share (``runs/own_checks.rst``), and the spine still overflows against the
global router's derated capacity, although detailed routing is clean.

A rehearsal of ``make ci`` on a clean clone of commit e0ca158 rebuilt both
levels in 722 s and gave both final DEFs bit for bit (sha256 9cc72418f266
for the tile and 851e95b73dd1 for the top), so the flow repeats at its fixed
thread counts.

Route-10: the new grid and the balanced scan clocks together
-------------------------------------------------------------

Run route-10 is the layout flow of commit a1a95ed, which takes the top's
power grid of route-9 (``runs/power_grid.rst``) and the delay of the
forwarded scan clocks of scanclk-1 (``runs/scan_clocks.rst``) into one flow.
The tile was built again from the clock tree on, because the clock tree
script gained the forwarded-clock step, which the tile does not use, and its
DEF came out bit for bit as in route-8 (sha256 9cc72418f266). The top was
built from the floorplan on (DEF sha256 8e077c13e55c).

.. code-block:: text

   check_route rename_top func/setup/SS     pass  worst slack 3.5 ps
   check_route rename_top func/hold/FF      pass  worst slack 6.0 ps
   check_route rename_top shift/setup/SS    pass  worst slack 71.8 ps
   check_route rename_top shift/hold/FF     pass  worst slack 5.5 ps
   check_route rename_top drc               pass  0 router violations
   spine overflow M4: 361 tracks
   spine overflow M6: 82 tracks
   after the ECO: 75166 cells, 10084.3 um2, hold buffers 220.4 um2 (2.19%), SLVT 18.66% of cells

Every routed-level check passes in every mode, and so do the project's own
checks on the result (own-5 in ``runs/own_checks.rst``). The setup margin of
the top at SS fell from 23.1 ps (route-8) to 3.5 ps, on the decode inputs'
paths into the global map, and the spine's overflow against the derated
capacity rose from 118 and 39 tracks to 361 and 82. Both follow from the
denser M5 and M7 straps of the new grid, which take tracks from the spine
word. The router still leaves no violation.

A rehearsal of ``.ci/run`` on a clean clone of commit a1a95ed, with an empty
home folder, gave ``ci: 3 passed, 4 failed`` in 59 minutes, on a machine
that other runs kept busy. The layout rebuilt both final DEFs of route-10 bit
for bit (9cc72418f266 and 8e077c13e55c), and ``checks`` (floorplan, scan and
pin order, the routed-level check in every mode, equivalence), the
ring-node test and the bench, coverage and mutant checks of both levels
passed. The four failures had two causes:

* ``lock`` failed at both levels' function and early checks, because the
  tile's limits file still held the old cells figure: the copy of the lock
  had compared sizes and dates, which matched. Commit c5261cc takes the
  locked file, and ``signoff run --only lock`` passes on a clean clone of it
  at both levels.
* The top's early ``sdc`` check failed with ``uncertainty/shift: scan_clk_0,
  scan_clk_1, scan_clk_2 and 1 more: no [[timing.clock]] gives
  uncertainty_ns``, since the scan ports are now timed against those clocks.
  Commit 011c37c gives them the shift phases' period and uncertainty in the
  top's configuration. An early run of the top to confirm it stopped without
  a verdict after its placement check, so the fix has not been seen to pass.

The bench runs now take 60 s at each level, which the sign-off command notes
as over the 40 s that keeps gatesim and mutants quick.

Route-11: checkpoints by group at 16
------------------------------------

Run route-11 is the layout flow of commit 6a278dc on the RTL of 409dd72
(``runs/synthesis.rst``, "Checkpoints by group"), with 14 top chains, the
pin order frozen again and the top placed at a target density of 0.30
(``runs/spine.rst``). Both levels were built from synthesis on. The tile
grew to 66.150 x 117.450 um and the top to 598.374 x 196.290 um.

.. code-block:: text

   check_route rename_tile func/setup/SS     pass  worst slack 15.7 ps
   check_route rename_tile func/hold/FF      pass  worst slack 7.9 ps
   check_route rename_top  func/setup/SS     pass  worst slack 10.8 ps
   check_route rename_top  func/hold/FF      pass  worst slack 5.0 ps
   check_route rename_top  shift/setup/SS    pass  worst slack 209.9 ps
   check_route rename_top  shift/hold/FF     pass  worst slack 5.0 ps
   check_route rename_top  scan ends         pass  14 chains, 0 not ending on their stitched flop
   check_route rename_top  drc               pass  0 router violations
   spine overflow M4: 79 tracks
   spine overflow M6: 17 tracks

============================  ==============  ==============
figure (route-11)             tile            top
============================  ==============  ==============
cells (taps, fill left out)   32,670          71,108
cell area                     5,558.1 um2     10,075.5 um2
hold buffers                  1.26%           3.03%
SLVT cells                    4.62%           18.69%
longest chain                 771 flops       772 flops
router violations             0               0
flow hold WNS (FF)            +7.9 ps         +5.0 ps
============================  ==============  ==============

Every routed-level check passes in every mode (``make check-route``), both
final netlists are proved equal to the RTL (``make equivalence``), the
floorplan, scan, pin-order and bump feed targets pass (``make
check-layout``), and so do the own checks (own-6), the scan shift and reset
simulations (``runs/scan_shift.rst``) and the hand-off views with their
read-back (``make handoff``, ``make check-handoff``). The decode inputs,
which had 3.5 ps of setup in route-10, are no longer the worst paths; the
worst setup path at SS now runs from a commit count input (``cmt_count``)
into its input register (9.2 ps in the flow's report). The final DEFs have sha256 32d0e3b25bd3 (tile) and 667c81a356a3
(top).

Route-12: port buffers kept
---------------------------

The tile's first whole run on route-11 failed ``electrical`` because
``scan_out[0]`` met the chain's last flop with no buffer between
(``runs/signoff_excerpts.rst``). The flow had buffered the port at
placement, and setup repair in the clock tree stage then removed the buffer
with 265 others. The placement stage now marks every signal port's buffer
``dont_touch`` (commit d39c313), all but the forwarded clocks', whose
buffers the clock tree stage must delay. Run route-12 rebuilt both levels
from placement on.

.. code-block:: text

   check_route rename_tile func/setup/SS     pass  worst slack 22.3 ps
   check_route rename_tile func/hold/FF      pass  worst slack 8.2 ps
   check_route rename_top  func/setup/SS     pass  worst slack 12.9 ps
   check_route rename_top  func/hold/FF      pass  worst slack 5.4 ps
   check_route rename_top  shift/setup/SS    pass  worst slack 297.9 ps
   check_route rename_top  shift/hold/FF     pass  worst slack 5.4 ps
   spine overflow M4: 168 tracks
   spine overflow M6: 34 tracks

Every routed-level check passes in every mode, both final netlists are
proved equal to the RTL, ``make check-layout`` passes, the scan shift and
reset simulations pass with the figures of route-11, and ``make
check-handoff`` passes. The top has 71,553 cells in 10,116.3 um2 (3.04% hold
buffers, 21.95% SLVT) and the tile 32,730 in 5,589.1 um2. The final DEFs
have sha256 2f45293f3c53 (tile) and ed367cf66ab2 (top). The spine's overflow
rose from 79 and 17 tracks to 168 and 34 with the changed placement, within
the spread that ``runs/spine.rst`` shows from run to run.

The own flat timing check fails on route-12 (own-7 in
``runs/own_checks.rst``): a path from the restore's slot register
``restore_slot[0]`` through the restore judgement to ``disp_cpy_valid[17]``
misses setup by 13.8 ps at SS in func and capture, while the top alone on
the tile's views meets it by 12.9 ps. Flat timing takes the output budget's
reference at the mean arrival of the whole block, which the tiles' gated
checkpoint flops set (a tile register in this path), and so it asks about
27 ps more of the top's outputs than the top's own run. This is open.

Route-12e: the top's outputs repaired for flat timing
-----------------------------------------------------

Route-12e is route-12 with the top's ECO stage run again (commit f70e162);
every earlier stage of both levels, and the tile's ECO, are unchanged (the
tile's DEF and GDS are the same bytes, sha256 2f45293f3c53 and
df9fcf114fc2).

Cause. The path that flat timing failed on route-12 starts at the top's
``restore_slot[0]`` register, whose clock arrives at 620.9 ps at SS, and
fans the restore judgement out to all 1,536 dispatch outputs through a
chain of buffers. Flat timing takes the output budget's reference at the
mean clock arrival of all 72,467 registers, most of them in the tiles; its
chosen pin, a tile's gated checkpoint register, is clocked about 50 ps
before the mean of the top's own registers (589.8 ps), which is what the
top's own run takes. With the difference in common-path credit, the path
read 23.5 ps of slack on the top alone at SS and -13.8 ps flat.

Fix. The ECO stage now repairs the top's 1,536 dispatch outputs against an
output budget 40 ps tighter than the SDC's (420 ps in place of 380), sizes
no cell down at the top, and aims for 8 ps of setup margin there
(``flow/pnr/eco.tcl``). The checks read the SDC again and judge its own
budgets. A first try at 425 ps with sizing down allowed (commit f65a2c1)
repaired the outputs by 24 ps but sized down cells beside the restore
judgement, and a counter register behind it missed setup by 2.4 ps in
check-route and flat; a second, with no cell sized down and no margin,
passed at +4.0 ps in both. The third is route-12e.

.. code-block:: text

   check_route rename_top func/setup/SS      pass  worst slack 7.8 ps
   check_route rename_top func/hold/FF       pass  worst slack 5.5 ps
   check_route rename_top capture/setup/SS   pass  worst slack 7.8 ps
   check_route rename_top shift/setup/SS     pass  worst slack 296.9 ps
   check_route rename_top shift/hold/FF      pass  worst slack 5.5 ps
   PASS      setup func SS                      worst 8.1 ps, total negative 0.0 ps (limit slack >= 0 ps)
   PASS      hold func FF                       worst 5.5 ps, total negative 0.0 ps (limit slack >= 0 ps)

The ECO resized 2,156 cells (1,635 of them to a faster threshold) and added
389 buffers. The top has 71,951 cells in 10,175.9 um2, with 3.04% hold
buffers and 24.12% SLVT cells (limit 25%). Its final DEF has sha256
a4775b32ab1d. On route-12e every routed-level check passes in every mode,
both final netlists are proved equal to the RTL, ``make check-layout``,
``make check-handoff``, the scan shift and reset simulations and every own
check pass (own-8 in ``runs/own_checks.rst``).

The top's worst setup paths at SS, timed on the top alone with only the
slow corner loaded (as the sign-off command times it), read less than the
flow's check, which loads the slow and the fast corner in one session:
``restore_id[2]`` into ``u_checkpoints.restore_kept[1]`` meets by 1.5 ps,
and the decode input ``dec_src2`` into ``u_input.group_src2[24]`` by
3.1 ps, against 7.8 ps worst in ``make check-route``. The input budgets
count from a reference register, and the register chosen with two corners
loaded is not the one chosen with one. This is a weakness of the flow's
checks; the sign-off command's own figure is in
``runs/signoff_excerpts.rst``.
