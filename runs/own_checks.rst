Own sign-off checks
===================

The sign-off command judges each level on its own. Five short scripts in
``scripts/own/`` cover the targets that it does not measure: timing of the
whole block flat, clock skew at the registers, the tile's outline and
utilization, the SLVT and hold-buffer shares, and static IR drop in shift.
Each prints one line an item with its figure and limit, and exits non-zero
when an item misses or when it cannot run (a missing file, an error of the
tool, a report it cannot read, no path or no register found). The scripts
are OpenROAD Tcl and run in the router through ``PNR`` (see
``tools/README.rst``), one mode and corner a session.

The make rules are in ``scripts/own.mk``, which the root Makefile includes.
Logs go to ``build/own/``.

===================  =====================  ==================================================
target               script                 items and limits
===================  =====================  ==================================================
``own-flat-timing``  ``flat_timing.tcl``    parasitics on every loaded driver, worst setup and
                                            hold slack at least 0, in func, shift and capture
                                            at SS and FF
``own-skew``         ``skew.tcl``           60 ps inside a tile, 120 ps over the block, for
                                            every clock in every mode at SS and FF
``own-utilization``  ``utilization.tcl``    height over width of the tile's outline and core
                                            within 2% of 1.8, floorplan utilization 62% +- 1
``own-shares``       ``shares.tcl``         SLVT at most 25% of cells, hold buffers under 7%
                                            of cell area, at each level
``own-ir-shift``     ``ir_shift.tcl``       static drop in shift at most 0.6% (tile) and 1.8%
                                            (top) of 0.7 V, from ``ir_drop_pct`` in
                                            ``signoff/*.limits.toml``; the top's M7 feeds
                                            over every tile; drop maps
``own-checks``                              all of the above
``own-scan-clocks``  ``scan_clocks.tcl``    a report, not a check: each ``scan_clk`` pin's
                                            latency against its phase's registers and the
                                            setup and hold slack of every scan port, in
                                            shift at SS and FF, on the tile's views and flat
===================  =====================  ==================================================

Every input is a make variable, and the defaults are the final routed
databases.

=======================  =====================================  ==========================================
variable                 default                                used by
=======================  =====================================  ==========================================
``TILE_ROUTED``          ``build/rename_tile/6_final.odb``      utilization, shares, IR (a DEF also serves)
``TOP_ROUTED``           ``build/rename_top/6_final.odb``       shares, IR
``TILE_FLOORPLAN``       ``build/rename_tile/1_floorplan.odb``  floorplan utilization
``TILE_ROUTED_NETLIST``  ``build/rename_tile/6_final.v``        flat timing, skew
``TOP_ROUTED_NETLIST``   ``build/rename_top/6_final.v``         flat timing, skew
``TILE_SPEF``            ``build/rename_tile/6_final.spef``     flat timing, skew, IR
``TOP_SPEF``             ``build/rename_top/6_final.spef``      flat timing, skew, IR
``TILE_VIEWS``           ``build/rename_tile/views``            the tile's LEF (for a top DEF) and TT view
``TILE_SDC``             ``flow/constraints/rename_tile.sdc``   skew of the tile, IR of the tile
``TOP_SDC``              ``flow/constraints/rename_top.sdc``    flat timing, skew of the block, IR of the top
``ESTIMATED``            ``0``                                  trial on unrouted stages (see below)
=======================  =====================================  ==========================================

How each figure is taken
------------------------

Flat timing
~~~~~~~~~~~

The top's netlist and the tile's netlist are linked with their hierarchy, so
every ``u_tile_k`` is a full copy of the tile. The tile's SPEF is read once
for each copy (``read_spef -path u_tile_k``) and the top's own SPEF beside
them. Only the top's constraints are read, with ``SIGNOFF_MODE`` set to the
mode and ``clock_tree_built`` set, so that the port budgets count from the
tree's mean arrival. The SPEF is read before the constraints, because that
mean needs the wires, and again after them, because the constraints' loads
are only timed right on a fresh read. ASAP7 has one set of extraction rules,
so SS and FF take the same SPEF.

Before any slack is read, every driver that has a load must have wires from
the SPEF, and none may have only part of them. Tie cells and unloaded
outputs (the second output of an adder, say) are left out. This item is
what catches a SPEF that belongs to another netlist.

Note that the mean arrival behind the port budgets is taken over every
register of the block here, tiles included, while the top's own sign-off
takes it over the top's registers alone. Port paths can therefore differ by
a few ps between the two.

Skew
~~~~

For one clock, in one mode and at one corner, skew is the latest minus the
earliest arrival of the active (rising) edge at the clock pins of the
edge-triggered registers of that clock. Latches (the lockup latches) and the
clock pins of clock gates are not registers here, and forwarded clocks on
output ports reach none. We keep the constraints' derates and read every
register at its late arrival, so each arrival carries the same 5% late
derate and none carries an early one. The figure is therefore about 5% above
the spread without derates, and no early and late arrivals are mixed.

The tile is measured alone, from its own clock ports with its own
constraints (``clk`` and ``ring_clk``, and ``shift_clk`` in shift), against
60 ps. The block is measured flat as for the flat timing, with the top's
constraints: for each clock the worst of the eight tile copies against 60 ps
and all registers of the block against 120 ps. In shift this gives one pair
of items for each phase ``shift_clk_0`` to ``shift_clk_3``, and one for
``test_clk``, which clocks the divider and its ``scan_run`` synchronizer.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

Cell area is the area of every standard cell except taps, fill and decap
cells, over the core area. The share with taps counted is printed beside it.
The plan sets the tile's starting utilization (61.95% for 4,548.3 um2 of
cells in a core of 63.828 x 115.020 um) and a height 1.8 times the width, so
the floorplan database is held to 62% +- 1 and both databases to a ratio
within 2% of 1.8. The die's ratio lies below the core's (1.776 against 1.802
in own-1), because the core margin is the same on all four sides. The routed utilization is printed but not judged,
since the tree, repair and hold buffers add to it and the plan gives it no
bound.

Cell shares
~~~~~~~~~~~

Counts and areas take standard cells only, so taps, fill, decap and the top's
tiles are left out. A cell is SLVT when its master ends in ``_ASAP7_75t_SL``.
A hold buffer is an instance whose name starts with ``hold``, which is the
name that hold repair gives the cells it inserts, at the tree, at global
route and in the ECO. The block's shares are weighted means of the two
levels' shares, so both levels passing is enough for the block.

IR drop in shift
~~~~~~~~~~~~~~~~

Power is taken at TT, whose supply is 0.7 V, on the extracted SPEF and with
the shift mode's constraints. Every output of a register on a shift clock
(the scan flops and the lockup latch) toggles once per period of its clock
with a duty of 0.5, and the rest of the logic follows by propagation, the
divider on ``test_clk`` included. The ports keep the default input activity.
The drop is solved on the database's grid for VDD and VSS, and the worst
drop is read from the voltage at every instance supply pin.

The tile is fed where the top's M7 straps cross its M6 pin straps, a VSS
strap at 1.35 um and a VDD strap at 4.05 um from the tile's west edge and
then every 5.4 um. The top's run checks its own layout against that: over
each of the eight tiles the M7 straps of each net must stand at exactly
those places and cross all of the tile's M6 pins of their net
(``tile feeds``). The top is fed only at the points of ``sources.VDD`` and
``sources.VSS`` in ``signoff/rename_top.toml``, the same points that the
sign-off command's functional check takes, and each must lie on an M9
strap of its own net. There is one point a bump, 33 in all, on the M9
strap of its net next to the bump's centre (plan, "Power"). At the top
every tile instance draws the power of the tile's own shift run, which the
solver spreads over the tile's M6 pins. The kit's wire values stop at M7,
so the script gives M8 and M9 0.4 ohm a square (``-resistance 1.0e-2`` at
the minimum width), as the sign-off command does, which is above the kit's
extraction rules (8.4e-3 and 8.9e-3).

For each net the run also prints the largest current in one strap piece
and in one via array, and the largest on each layer and each pair of
layers, from the solver's current file. Current density is not judged,
since the kit gives no current limits, and the sign-off command does not
judge it either. ``scripts/own/drop_map.py`` then draws each net of each
level as ``build/own/ir/LEVEL.NET.drop.png``: each pixel is the worst drop
of the pins under it, blue for none through green and yellow to red at the
level's limit and magenta above it, and the strip at the bottom is the
scale from 0 to 1.25 times the limit. At the top a tile is one square
marker, because the solver reports it at one point.

Trial runs on estimated wires
-----------------------------

``make own-checks ESTIMATED=1`` with ``TILE_ROUTED`` and ``TOP_ROUTED`` set
to unrouted stages writes netlists and estimated SPEFs of both levels
(``estimate.tcl``) into ``build/own/estimated/`` and runs the checks on
them. Every item that meets its limit then reads ``ESTIMATED`` instead of
``PASS``, and each script exits 1. We first ran the flat timing and the IR
scripts this way on the tile after its tree and the top after global
routing. The top had no tree yet, so its clocks reached its 9,000
registers unbuffered and the flat timing read -24.8 ns, which showed only
that the path through the scripts worked.

Runs own-1 and own-2
--------------------

Run own-1 took the first routed databases of both levels (``5_route``,
before the ECO stage existed), made by the layout scripts that commit 31cf70c
added, and the constraints of commit 3c33c17. Run
own-2 took the final databases (``6_final``) after commit 187a9de, with that
commit's constraints. Both times we copied the inputs aside first, since the
flow went on rebuilding the levels. A whole set takes 10 to 12 minutes on 4
threads, about 40 s a flat session, in under 2 GB.

==============================  =============================  =============================  ===========
item                            own-1                          own-2                          limit
==============================  =============================  =============================  ===========
parasitics, every session       pass                           pass                           0 drivers
setup func and capture, SS      **-778.6 ps**                  +16.7 ps                       0
setup func and capture, FF      **-155.8 ps**                  +222.3 ps                      0
setup shift, SS / FF            **-1,313.4 / -1,051.3 ps**     **-1,294.0 / -1,022.7 ps**     0
hold func and capture, SS / FF  +9.9 / **-6.7 ps**             +18.7 / +5.0 ps                0
hold shift, SS / FF             **-2.8** / +1.7 ps             +1.2 / **-6.5 ps**             0
skew tile alone, ``clk``        27.9 / 19.2 ps                 17.2 / 16.9 ps                 60 ps
skew tile alone, ``shift_clk``  35.8 / 24.7 ps                 17.2 / 17.7 ps                 60 ps
skew block, ``clk``             72.4 / 53.4 ps                 61.9 / 50.0 ps                 120 ps
skew block, ``ring_clk``        23.1 / 22.2 ps                 18.4 / 18.9 ps                 120 ps
skew block, shift phases        39.9 to 71.5 ps (SS)           21.7 to 50.7 ps (SS)           120 ps
skew block, ``test_clk``        **797.0 / 410.3 ps**           **790.8 / 407.1 ps**           120 ps
floorplan utilization           61.95%                         62.07%                         62% +- 1
outline / core ratio            1.776 / 1.802                  1.773 / 1.799                  1.8, 2%
routed utilization              75.73% (76.24% with taps)      73.89% (74.40% with taps)      none
SLVT, tile / top                7.03 / 16.32%                  2.69 / 16.42%                  25%
hold buffers, tile / top        5.21 / **10.33%**              1.34 / 2.06%                   under 7%
IR shift, tile                  0.440% at 14.50 mW             0.517% at 14.10 mW             0.6%
IR shift, top VDD               **6.724%** at 150.52 mW        **6.554%** at 145.00 mW        1.8%
IR shift, top VSS               **10.002%**                    **10.032%** (70.22 mV)         1.8%
==============================  =============================  =============================  ===========

Skew pairs are SS / FF. Misses are in bold.

Scan inputs in func and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In own-1 the worst setup path in func and capture ran from ``scan_in[45]``
to the scan input of a checkpoint flop in ``u_tile_3``. The tester holds
``scan_in`` outside shift, but the flop's setup arc from its scan input is
unconditional, so the port's 500 ps budget on ``clk`` is timed. On its way
to the tile the wire passed 23 buffers of the top, 20 of them hold buffers,
and 3 hold buffers of the tile:

.. code-block:: text

   500.0 1116.8 v input external delay
    57.6 1193.3 v hold24109/Y (BUFx4_ASAP7_75t_R)
   ...   23 buffers of the top (hold*, rebuffer*, load_slew*)
    39.4 2210.8 v u_tile_3/hold7483/Y (BUFx4_ASAP7_75t_R)
        -778.6   slack (VIOLATED)

Hold repair at the top had padded the scan input against the shift budget,
whose minimum input delay is 0 against a phase that reaches the tile's
registers about 900 ps later, and nothing then timed the functional budget
of the same port. The top's hold buffers came to 10.33% of its cell area in
that run. Commit 31cf70c times both budgets in the layout flow, gives the top's
scan ports 300 ps and orders the chains by clock leaf. In own-2 func and
capture meet at both corners and the top's hold buffers are down to 2.06%.

Functional outputs in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In both runs the worst setup paths in shift run from the dispatch registers
of tiles on phases 1 to 3 to the top's ``disp_*`` outputs, which the top's
constraints time in shift against ``shift_clk_0`` with a 2 ns budget.
Phase 3, for example, launches 1.25 ns before the next edge of phase 0, so
the path misses by about 1.3 ns:

.. code-block:: text

   Startpoint: u_tile_3/u_dispatch_registers.disp_op_dst_tag[2]$_DFF_P_
   Endpoint: disp_op_dst_tag[74] (output port clocked by shift_clk_0)
   -1294.0   slack (VIOLATED)

The tester does not read the dispatch outputs in shift, so a
budget for each phase, or an exception with that reason, belongs in the top's
constraints.

Divider on test_clk
~~~~~~~~~~~~~~~~~~~

``test_clk`` reaches the four token flops of the divider at 75 to 148 ps
and the two flops of the ``scan_run`` synchronizer at 866 ps (SS, own-2).
The tree builder put twenty ``BUFx4`` in a row on the synchronizer's branch
(``clkbuf_1_0_0_test_clk`` to ``clkbuf_20_0__f_test_clk`` in own-1), which
matches the latency of the phase registers behind the divider. The path from
the synchronizer to the first token flop still meets setup by 288 ps, but the
skew target is missed, and the spread among the token flops themselves costs
6.5 ps of hold from ``token[0]`` to ``token[1]`` at FF in own-2. Keeping the
divider's outputs out of the tree's balance, or building that clock's tree
apart, should bring the six flops together.

Hold at the ports
~~~~~~~~~~~~~~~~~

The few ps of hold that own-1 missed at the top's decode and release inputs
(``release_id[0]`` to ``release_hot_q[9]``, -6.7 ps at FF) are met in own-2.
Part of such a figure can come from the port reference, which flat timing
takes over all registers of the block.

IR drop of the top
~~~~~~~~~~~~~~~~~~

The top's drop is far over its share in both runs. In own-2 shift power comes
to 145.0 mW, of which the eight tiles draw 112.8 mW and the top's own cells
32.2 mW, about three times the plan's first estimate of 45 mW. In each tile
the combinational logic behind the toggling flops takes 11.0 of the 14.1 mW.
The worst drop is at the tiles' M6 pins (up to 45.9 mV on VDD and 70.2 mV on
VSS), while the top's own cells see at most 34.5 mV. The largest currents run
in the M9 and M8 straps next to the bumps (16 mA in one M9 strap in own-1).
With each bump spread over a 16 um pad instead of one feed point, own-1's
drop only fell from 6.72% and 10.00% to 6.38% and 9.56%, so the feed model
is not the cause. The grid above M6 needs more metal, or the shift power must
fall, before the top can meet its share. The tile meets its 0.6% with 0.517%,
which leaves little room.

Run own-3
---------

Run own-3 took the final databases of run route-8 (commit 956ba54), with
that commit's constraints, through ``make own-checks`` in the working tree.
The top's constraints now bound its dispatch outputs in shift with no hold
check, and the divider's six flops hang on the first buffer of the
``test_clk`` tree. Every item but the top's drop in shift passes.

==============================  =================================  ===========
item                            own-3                              limit
==============================  =================================  ===========
parasitics, every session       pass                               0 drivers
setup func and capture, SS/FF   +7.0 / +225.9 ps                   0
setup shift, SS / FF            +91.5 / +662.5 ps                  0
hold func and capture, SS/FF    +19.8 / +5.4 ps                    0
hold shift, SS / FF             +19.8 / +5.4 ps                    0
skew tile alone, ``clk``        20.8 / 18.1 ps                     60 ps
skew tile alone, ``shift_clk``  20.8 / 19.4 ps                     60 ps
skew block, ``clk``             63.7 / 38.4 ps                     120 ps
skew block, ``ring_clk``        16.4 / 13.3 ps                     120 ps
skew block, shift phases        26.0 to 67.1 ps (SS)               120 ps
skew block, ``test_clk``        0.4 / 0.4 ps                       120 ps
floorplan utilization           62.07%                             62% +- 1
outline / core ratio            1.773 / 1.799                      1.8, 2%
routed utilization              74.08% (74.59% with taps)          none
SLVT, tile / top                3.02 / 18.43%                      25%
hold buffers, tile / top        0.75 / 2.98%                       under 7%
IR shift, tile                  0.495% (VDD) at 14.10 mW           0.6%
IR shift, top VDD               **6.553%** at 144.24 mW            1.8%
IR shift, top VSS               **10.021%** (70.15 mV)             1.8%
==============================  =================================  ===========

Skew pairs are SS / FF, and the miss is in bold. It stood in
``signoff/pending`` as ``top-shift-ir-drop`` until run own-4.

Run own-4
---------

Run own-4 took the top of run route-9, routed on the new power grid
(commit f033d9a, ``runs/power_grid.rst``), and the tile of route-8, through
``make own-ir-shift`` and ``make own-flat-timing``. Both levels now meet
their drop in shift, and the block still meets setup and hold flat. Skew,
utilization and the cell shares were not run on route-9.

==============================  =================================  ===========
item                            own-4                              limit
==============================  =================================  ===========
parasitics, every session       pass                               0 drivers
setup func and capture, SS/FF   +7.4 / +206.6 ps                   0
setup shift, SS / FF            +69.4 / +642.0 ps                  0
hold func and capture, SS/FF    +18.8 / +5.3 ps                    0
hold shift, SS / FF             +3.0 / +5.3 ps                     0
IR shift, tile                  0.472% (VDD), 0.422% (VSS)         0.6%
                                at 14.10 mW
IR shift, top VDD               1.685% (11.79 mV) at 145.41 mW     1.8%
IR shift, top VSS               1.627% (11.39 mV)                  1.8%
tile feeds, VDD and VSS         0 of 8 tiles differ                0 tiles
largest strap current, top      11.22 mA (M9, next to a bump)      not judged
largest via array current, top  1.50 mA (M8 to M9)                 not judged
==============================  =================================  ===========

Run own-5
---------

Run own-5 is ``make own-checks`` on the layouts of run route-10 (commit
a1a95ed): the tile of route-8, built again bit for bit, and the top with the
new grid and the balanced scan clocks. Every check passes.

==============================  =================================  ===========
item                            own-5                              limit
==============================  =================================  ===========
setup func and capture, SS/FF   +3.7 / +217.9 ps                   0
setup shift, SS / FF            +74.2 / +645.7 ps                  0
hold func and capture, SS/FF    +19.1 / +6.0 ps                    0
hold shift, SS / FF             +7.1 / +4.1 ps                     0
skew inside a tile, SS / FF     20.8 / 19.4 ps                     60 ps
skew over the block, clk, SS    49.2 ps                            120 ps
skew over the block, shift, SS  57.1 ps (phase 0), 40.0, 33.3,     120 ps
                                23.6 ps (phases 1 to 3)
tile outline and utilization    1.773 to 1, 62.07%                 1.8 within 2%,
                                                                   62 +- 1%
SLVT cells                      3.02% tile, 18.66% top             25%
hold-buffer area                0.75% tile, 2.19% top              under 7%
IR shift, tile                  0.472% (VDD), 0.422% (VSS)         0.6%
                                at 14.10 mW
IR shift, top VDD               1.746% (12.22 mV) at 145.47 mW     1.8%
IR shift, top VSS               1.591% (11.14 mV)                  1.8%
largest strap current, top      11.23 mA (M9, next to a bump)      not judged
largest via array current, top  1.50 mA (M8 to M9)                 not judged
largest strap current, tile     0.21 mA (M5)                       not judged
largest via array current, tile 0.34 mA (M5 to M6)                 not judged
==============================  =================================  ===========

The top's VDD drop has 0.054 points of margin. The drop maps of this run are
``doc/images/rename_{tile,top}_{VDD,VSS}_shift_drop.png``.

Run own-6
---------

Run own-6 is ``make own-checks`` on the layouts of run route-11 (commit
6a278dc), the first at 16 checkpoints by group. Every check passes.

==============================  =================================  ===========
item                            own-6                              limit
==============================  =================================  ===========
setup func and capture, SS/FF   +13.6 / +191.8 ps                  0
setup shift, SS / FF            +214.3 / +702.7 ps                 0
hold func and capture, SS/FF    +18.9 / +5.0 ps                    0
hold shift, SS / FF             +18.9 / +5.0 ps                    0
skew inside a tile, SS / FF     19.6 / 17.4 ps (func), 24.1 ps     60 ps
                                (shift, SS)
skew over the block, clk, SS    62.0 ps                            120 ps
skew over the block, shift, SS  49.3 ps (phase 0), 32.6, 49.5,     120 ps
                                47.0 ps (phases 1 to 3)
tile outline and utilization    1.776 to 1, 61.96%                 1.8 within 2%,
                                                                   62 +- 1%
SLVT cells                      4.62% tile, 18.69% top             25%
hold-buffer area                1.26% tile, 3.03% top              under 7%
IR shift, tile                  0.572% (VDD), 0.532% (VSS)         0.6%
                                at 11.80 mW
IR shift, top VDD               1.324% (9.27 mV) at 124.46 mW      1.8%
IR shift, top VSS               1.337% (9.36 mV)                   1.8%
largest strap current, top      9.37 mA (M9, next to a bump)       not judged
largest via array current, top  1.24 mA (M8 to M9)                 not judged
==============================  =================================  ===========

The top's shift drop fell from 1.746% to 1.324% on VDD, because its logic
now spreads along the spine (``runs/spine.rst``). The tile's VDD drop rose
from 0.472% to 0.572%, 0.028 points under its limit: the tile holds 2,373
more flops, most of them in the checkpoint storage, whose clock gates all
open in shift. The first pass of own-6 failed ``rename_top tile feeds VSS``
on every tile. At the new tile width of 66.150 um the VSS feed series
(1.35 + 12 x 5.4 um) reaches the tile's east edge, where the top lays no
strap, so the tile's drop run had taken a column of feeds that does not
exist. The check now counts a feed only where the whole strap lies over the
tile (commit 6a278dc), and the tile's VSS figure did not change.

Run own-7
---------

Run own-7 is ``make own-checks`` on route-12 (commit d39c313). It fails
flat setup in func and capture at SS, and every other check passes.

.. code-block:: text

   FAIL      setup func SS                      worst -13.8 ps, total negative -60.0 ps (limit slack >= 0 ps)
   FAIL      setup capture SS                   worst -13.8 ps, total negative -60.0 ps (limit slack >= 0 ps)
   PASS      hold func FF                       worst 5.4 ps, total negative 0.0 ps (limit slack >= 0 ps)
   PASS      block func SS clk                  49.4 ps over 71657 registers, arrivals 612.9 to 662.3 ps (limit 120.0 ps)
   PASS      rename_tile shift VDD              worst 2.82 mV (0.403%) over 98268 pins, 264 sources, 12.00 mW (limit 0.6% of 0.7 V)
   PASS      rename_top shift VDD               worst 9.42 mV (1.346%) over 1240270 pins, 16 sources, 126.72 mW (limit 1.8% of 0.7 V)
   PASS      rename_top shift VSS               worst 9.55 mV (1.364%) over 1240270 pins, 17 sources, 126.72 mW (limit 1.8% of 0.7 V)
   PASS      rename_top SLVT cells              21.95% (15705 of 71553 cells) (limit 25.0%)

The failing path runs from ``restore_slot[0]`` to ``disp_cpy_valid[17]``
(``runs/layout.rst``, "Route-12"). The top alone meets it by 12.9 ps on
the tile's views, so the two analyses differ in the output budget's
reference, not in the path. The tile's shift drop fell to 0.403% with the
new placement.

Run own-8
---------

Run own-8 is ``make own-checks`` on route-12e (commit f70e162), the top's
ECO run again with its dispatch outputs repaired against a tighter budget
(``runs/layout.rst``, "Route-12e"). Every check passes.

.. code-block:: text

   PASS      setup func SS                      worst 8.1 ps, total negative 0.0 ps (limit slack >= 0 ps)
   PASS      setup capture SS                   worst 8.1 ps, total negative 0.0 ps (limit slack >= 0 ps)
   PASS      hold func FF                       worst 5.5 ps, total negative 0.0 ps (limit slack >= 0 ps)
   PASS      block func SS clk                  50.2 ps over 71657 registers, arrivals 615.5 to 665.7 ps (limit 120.0 ps)
   PASS      rename_tile shift VDD              worst 2.82 mV (0.403%) over 98268 pins, 264 sources, 12.00 mW (limit 0.6% of 0.7 V)
   PASS      rename_top shift VDD               worst 9.42 mV (1.346%) over 1238637 pins, 16 sources, 127.02 mW (limit 1.8% of 0.7 V)
   PASS      rename_top shift VSS               worst 9.55 mV (1.364%) over 1238637 pins, 17 sources, 127.02 mW (limit 1.8% of 0.7 V)
   PASS      rename_top SLVT cells              24.12% (17358 of 71951 cells) (limit 25.0%)
   PASS      rename_top hold buffer area        3.04% (4622 buffers, 308.8 of 10175.9 um2) (limit under 7.0%)

Flat setup went from -13.8 ps to +8.1 ps at SS. The tile's figures are
those of own-7, since its layout did not change. The top's SLVT share rose
from 21.95% to 24.12%, 0.88 points under its limit, because the ECO swapped
1,635 cells to a faster threshold.

Failures on bad inputs
----------------------

Each script was seen to fail on a bad input, as below.

===================  ================================================  ==================================================
check                input                                             what it printed (exit 1 each time)
===================  ================================================  ==================================================
``own-flat-timing``  the tile's SPEF estimated after its tree, with    ``FAIL parasitics func SS``, 30,760 loaded drivers
                     the routed netlist                                without wires and 3,056 with part of them
``own-flat-timing``  the tile's DEF given as its SPEF                  ``Error: flat_timing.tcl, 7 STA-1670``
``own-skew``         the tile's netlist after the tree, with the       ``FAIL rename_tile parasitics func SS`` and
                     routed SPEF                                       ``FAIL tile func SS clk`` at 69.0 ps
``own-utilization``  the placed tile given as the floorplan            ``FAIL floorplan utilization`` at 70.77%
``own-utilization``  the top's floorplan given as the tile's           ``does not hold rename_tile``
``own-shares``       the routed tile's DEF with every RVT cell         ``FAIL rename_tile SLVT cells`` at 81.38%
                     renamed to its SLVT twin
``own-ir-shift``     the sign-off configuration given as limits file   ``no ir_drop_pct in signoff/rename_tile.toml``
``own-ir-shift``     the top's routed database missing                 ``cannot read build/rename_top/5_route.odb``
``own-ir-shift``     the top's sources with VDD and VSS swapped        ``the source of VDD at 41.2665 89.8750 is on no M9
                                                                       strap of VDD``
``own-ir-shift``     the placement of run route-8, whose M7 over the   ``FAIL rename_top tile feeds VDD``, 8 of 8 tiles
                     tiles stands every 10.8 um
``own-ir-shift``     a drop map asked of a folder without the          ``No such file or directory``
                     voltage files
``check-power-``     a sources list with all nine points under each    ``lacks 0 and adds 128 of the 16 feed points``
``sources``          pad
===================  ================================================  ==================================================

Not checked
-----------

* Run own-2 used the final databases in ``build/`` after commit 187a9de.
  They change with every layout run, so the figures hold for those inputs
  only.
* IR drop is static and in shift only, and current density is not judged.
  The functional drop is the sign-off command's.
* The bump pads are not drawn, and chip integration must join each pad to
  the M9 straps of its own net (``doc/integration.rst``, "Power"). One
  point a bump is the least favourable feed that such a pad allows.
* Ports keep the default input activity in shift, and glitches are not
  counted.
* Timing uses one SPEF for both corners, since ASAP7 has one set of
  extraction rules.
* The skew leaves out the lockup latches and the clock gates' own pins.
* The routed utilization has no limit.
