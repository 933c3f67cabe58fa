Leakage and SLVT slack of the 1.1 layouts (vt-power-1, vt-leakage-1, vt-slack-1)
====================================================================================

Release 1.2 recovers leakage by swapping threshold flavors on the routed
databases. Before any swap we measured where the leakage sits and how much
slack the SLVT and LVT cells have, on the layouts that the recovery starts
from: the 1.0 tile, unchanged in 1.1 (``build/rename_tile/6_final.*``), and
the ECO top of 1.1 (``build/rename_top_eco/6_final.*``), as make rebuilds
them. Nothing was rebuilt or changed for these runs. They ran on commit
6d0f118 with the new scripts of ``scripts/vt/`` in the work tree, and every
output is in ``build/vt_measure/``.

In short, the top's own cells leak about as much as the eight tiles
together, and three quarters of the block's leakage at SS is in SLVT
cells. The top has to move 2,968 cells out of SLVT to reach 20.0%, and
16,687 of its SLVT cells have more than 30 ps of setup slack at SS, so
slack alone does not limit the reach.

Power at sign-off (vt-power-1)
------------------------------

The power check of sign-off was run alone on each level, one after the
other, into folders of their own:

.. code-block:: text

   signoff run signoff/rename_tile.toml --only power --out build/vt_measure/power_rename_tile -j 4
   signoff run signoff/rename_top_eco.toml --only power --out build/vt_measure/power_rename_top_eco -j 4

Both ended in SIGNOFF PARTIAL with the power check passed (4 of 4 items).
The tile's check took 722 s (12 min 4 s in all) and the top's 613 s
(10 min 15 s). Each is the workload test at TT in func, with 100% of the
pins annotated (159,600 in the tile, 280,281 in the top). Every figure is
the same as in the whole runs of release 1.1.

.. list-table:: Power on the workload at TT, in mW (vt-power-1, ``report.json``)
   :header-rows: 1

   * - figure
     - ``rename_tile``
     - ``rename_top_eco``
   * - ``power_mw``
     - 4.6949
     - 44.5433
   * - ``internal_power_mw``
     - 3.3939
     - 4.7681
   * - ``switching_power_mw``
     - 1.2580
     - 1.8728
   * - ``leakage_power_mw``
     - 0.04309
     - 0.34277
   * - ``macro_power_mw``
     - 0
     - 37.5596
   * - ``clock_power_mw``
     - 1.2372
     - 2.5779
   * - ``sequential_power_mw``
     - 2.8838
     - 3.7203
   * - ``combinational_power_mw``
     - 0.5739
     - 0.6855

The top's figures include its eight tiles as macros. Each tile counts with
the 4.695 mW of the tile's whole run of release 1.1, which the top's
configuration reads from ``build/signoff/rename_tile/report.json`` and not
from the tile's run above. The top's own cells take 6.984 mW, and its
``leakage_power_mw`` is that of its own cells alone. The block's leakage at
sign-off is therefore 8 x 0.04309 + 0.34277 = 0.688 mW, which is 1.5% of
the block's 44.54 mW. At TT on the workload, leakage is a small part of the
power, so the recovery will show far more in the slow-corner sums below.

Leakage from Liberty (vt-leakage-1)
-----------------------------------

``scripts/vt/liberty_table.py`` wrote the leakage of every cell of the
kit's NLDM libraries at SS (0.63 V, 100 C) and TT into
``cells_SS.tsv`` and ``cells_TT.tsv`` (606 cells each).
``scripts/vt/leakage_sum.py DEF TABLE`` then added up the leakage of every
component of each routed DEF by flavor. Taps and fill have no leakage, and
the tiles in the top's DEF are counted as macros. The tile's DEF holds
65,538 such physical-only cells and the top's 1,166,671 and 8 tiles.

.. list-table:: Cells and Liberty leakage by flavor, in uW (vt-leakage-1)
   :header-rows: 1

   * - level
     - flavor
     - cells
     - share
     - SS
     - TT
   * - ``rename_tile``
     - SLVT
     - 2,274
     - 6.95%
     - 211.872
     - 35.102
   * -
     - LVT
     - 4,391
     - 13.42%
     - 53.818
     - 5.562
   * -
     - RVT
     - 26,065
     - 79.64%
     - 62.840
     - 4.595
   * -
     - total
     - 32,730
     -
     - 328.530
     - 45.259
   * - ``rename_top_eco``
     - SLVT
     - 17,358
     - 24.12%
     - 2,050.609
     - 338.286
   * -
     - LVT
     - 12,383
     - 17.21%
     - 166.112
     - 17.144
   * -
     - RVT
     - 42,213
     - 58.67%
     - 104.895
     - 7.642
   * -
     - total
     - 71,954
     -
     - 2,321.616
     - 363.073

The cell counts and SLVT shares match the own checks of 1.1 (6.95% and
24.12%). SLVT cells carry 64% of the tile's leakage at SS and 88% of the
top's. The block, eight tiles and the top, leaks 8 x 328.530 + 2,321.616 =
4,949.9 uW at SS and 8 x 45.259 + 363.073 = 725.1 uW at TT. Of the SS
figure, 3,745.6 uW (76%) is in SLVT cells, split 1,695.0 uW in the tiles
and 2,050.6 uW in the top.

At TT the sums lie about 5% over sign-off's ``leakage_power_mw`` (45.26
against 43.09 uW in the tile, 363.1 against 342.8 uW in the top). The table
takes each cell's state-independent value, while the power check weighs
the state values by the workload, which we take to be the cause.

The sum fails when the table misses a master. With ``INVx2_ASAP7_75t_SL``
taken out of the SS table (``cells_SS_without_INVx2_SL.tsv``), the tile
gave exit status 1 and printed:

.. code-block:: text

   leakage_sum: INVx2_ASAP7_75t_SL is not in build/vt_measure/cells_SS_without_INVx2_SL.tsv (147 cells, first _27813_)
   leakage_sum: 147 components of build/rename_tile/6_final.def have no leakage

Slack of the SLVT and LVT cells (vt-slack-1)
--------------------------------------------

``scripts/vt/slack_by_flavor.tcl`` times the routed netlists with their
SPEF at SS, one mode a session, with the procedures of the own checks
(``scripts/own/own.tcl``). For each SLVT and LVT cell it takes the worst
setup slack over the cell's output pins. A cell with a clock on any output,
in any mode and view, is left out of every mode. That removes the two clock
multiplexers in the tile, and in the top those two and the four buffers of
the forwarded ``scan_clk`` outputs. The tile is timed twice, alone with its
own constraints and flat inside the top under ``u_tile_0`` to ``u_tile_7``,
where a cell takes the worst of its eight copies. Its figure is the lower
of the two. The top is timed only flat, since its port paths need the
tile's netlist and wires. Each session was run by the layout tool at 4
threads, two at most at a time, with these variables:

.. list-table:: Sessions of vt-slack-1
   :header-rows: 1

   * - ``SLACK_STEP``
     - constraints
     - modes
     - load
     - wall time
   * - ``alone``
     - ``rename_tile.sdc``
     - func, capture, shift
     - 1.8 to 2.4 s
     - 2 s each
   * - ``flat``
     - ``rename_top.sdc``
     - func, capture, shift
     - 11.4 to 14.8 s
     - 13 to 17 s each
   * - ``report``
     -
     -
     -
     - under 1 s

Every session also set ``CORNER=SS``, ``OUT_DIR=build/vt_measure`` and the
netlists and SPEF of both levels (``TILE_NETLIST``, ``TOP_NETLIST``,
``TILE_SPEF``, ``TOP_SPEF``). Every driver with a load had wires from the
SPEF. The worst setup slack of the flat sessions is that of the flat
timing in the own checks of 1.1 (8.1 ps in func and capture, 302.9 ps in
shift). The tile alone has 20.9 ps in func and capture and 334.2 ps in
shift. The
per-mode tables are ``slack_<level>_<mode>.tsv`` and the worst over the
three modes is in ``slack_<level>_worst.tsv``.

.. list-table:: Cells by their worst setup slack over func, capture and shift at SS (vt-slack-1)
   :header-rows: 1

   * - slack (ps)
     - tile SLVT
     - tile LVT
     - top SLVT
     - top LVT
   * - below 0
     - 0
     - 0
     - 0
     - 0
   * - 0 to 10
     - 0
     - 0
     - 43
     - 8
   * - 10 to 20
     - 0
     - 0
     - 162
     - 51
   * - 20 to 30
     - 42
     - 30
     - 454
     - 130
   * - 30 to 50
     - 344
     - 473
     - 1,481
     - 908
   * - 50 to 100
     - 1,023
     - 2,893
     - 6,700
     - 6,264
   * - 100 to 200
     - 683
     - 950
     - 5,620
     - 4,061
   * - over 200
     - 178
     - 25
     - 2,606
     - 897
   * - unconstrained
     - 2
     - 20
     - 286
     - 64
   * - total
     - 2,272
     - 4,391
     - 17,352
     - 12,383

The worst mode is func at both levels. Capture gives the same figure for
every cell, and in shift every timed cell has over 200 ps. The func
histogram differs from the one above only in the top, where four SLVT
cells and one LVT cell are timed in shift alone (func has 290 and 65
unconstrained, and 2,602 and 896 over 200 ps).

Flat timing is the lower figure for 395 of the tile's 6,663 cells in func.
No SLVT cell of the tile has less than 20.9 ps alone or 25.4 ps flat, so
the tile's own constraints bind its cells more than the top does.

The unconstrained SLVT cells of the top are all buffers on the trees of
``scan_en`` (281) and ``test_mode`` (5), which are constant in every
sign-off mode. In the tile they are the input buffers of the same two
ports, and its 20 unconstrained LVT cells are tie cells.

Two points bear on how far these figures go. A flop's figure covers the
paths from its output only, not the setup check at its D pin, and the top
has 460 SLVT flops and latches (the tile 26). The buffer
``clkbuf_leaf_0__10147_`` (LVT) in the top drives the shift divider's token
net, which sign-off times as data, so it is counted here although the
recovery must leave it with the clock tree.

Reach of the recovery
---------------------

The top holds 71,954 standard cells without taps, fill and the tiles, and
17,358 of them are SLVT (24.12%). At 20.0% it may keep 14,390, so 2,968
cells must leave SLVT, which is one in six of them.

.. list-table:: SLVT cells of the top by worst setup slack at SS (vt-slack-1)
   :header-rows: 1

   * - worst slack
     - cells
     - of which unconstrained
   * - over 20 ps
     - 17,147
     - 286
   * - over 30 ps
     - 16,687
     - 286
   * - 100 ps and more
     - 8,512
     - 286

The 205 SLVT cells at 20 ps or less stay as they are. All other cells are
candidates under a 20 ps guard, and the 8,512 cells with 100 ps or more
alone are nearly three times the 2,968 needed. The limit will come from the
paths that many cells share rather than from any one cell's slack. A move
from SLVT to LVT costs a ``BUFx2`` about 5.9 ps at SS (``cells_SS.tsv``), so a path with 30 ps
can take only a few swaps. In the tile every one of the 2,272 SLVT data
cells has more than 20 ps and 2,228 have more than 30 ps.

As an upper bound, if every SLVT cell with more than 30 ps went to LVT,
the SS sum of the top would fall by 1,647 uW (of 2,322) and that of each
tile by 175 uW (of 329), and the TT sums by 291 uW and 31 uW. Shared paths
will keep the real saving below that.

What was not run
----------------

Only setup at SS was measured per cell, in our own timing rather than
sign-off's, whose worst setup is higher (29.1 ps for the tile and 17.6 ps
for the top in 1.1). Hold at SS and FF, slew, capacitance and fanout, skew
and IR drop were not measured, since nothing was changed. No swap was
tried, so the costs above are per cell from Liberty and not timed.
