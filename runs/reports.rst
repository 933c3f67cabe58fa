Timing, clock and IR reports
============================

Run reports-1 wrote the timing and clock reports of both levels on the final
layouts of run route-8 (layout flow of commit 956ba54), with the report
scripts of commit a31d1fc. ``make PNR_THREADS=3 reports`` took 18 min 17 s
in 30 sessions of one mode and one corner each: the flat check
(``own-flat-timing``) and the timing report for func, shift and capture at
SS and FF, of the tile alone and of the block flat, and the skew check
(``own-skew``) for the same. Each level reads its routed netlists and SPEF,
and the block reads the tile's under each of the eight tiles.

The first form of the target called the checks through a second make, which
``make -n reports`` runs even in a dry run, and a dry run overwrote
``flat_timing.rpt`` and ``clocks.rpt``. From commit 88b2778 the flat and clock
reports take the checks' targets as prerequisites (``reports-flat``,
``reports-clocks``). Both were run again there
(``make PNR_THREADS=3 reports-flat reports-clocks``, 11 min 15 s) and gave
the same figures, and a dry run then started no session.

==================================  ==================================================
file in ``build/reports``           contents
==================================  ==================================================
``flat_timing.rpt``                 the block's worst setup and hold slack and total
                                    negative slack in each mode and corner
``timing/LEVEL_MODE_CORNER.rpt``    setup and hold slack histograms by clock group,
                                    the port paths of each bus against their budgets,
                                    and the worst setup and hold path of each group
``clocks.rpt``                      skew and insertion delay of every clock in each
                                    mode and corner: the tile alone, each tile of the
                                    block and the whole block
``own/``, ``timing/*.log``          the sessions' logs
==================================  ==================================================

A clock group is the clock that captures an endpoint, so each shift phase
has its own. Every endpoint counts once in a group, with its worst path. The
group ``bound`` holds output ports with a bound but no capturing clock (the
scan outputs outside shift and the dispatch outputs in shift). A port row
gives the budget that the worst path of its bus carries, which is the
external delay from the constraints, or the bound of a port without a clock.
Insertion delay is the late arrival at each register's clock pin, less the
clock's first rising edge, with the constraints' derates, as the skew check
measures it.

Flat timing
-----------

Every mode met setup and hold, with every loaded driver annotated:

=========  ============  ===========  ===========  ==========
mode       setup SS      setup FF     hold SS      hold FF
=========  ============  ===========  ===========  ==========
func       +7.0 ps       +225.9 ps    +19.8 ps     +5.4 ps
shift      +91.5 ps      +662.5 ps    +19.8 ps     +5.4 ps
capture    +7.0 ps       +225.9 ps    +19.8 ps     +5.4 ps
=========  ============  ===========  ===========  ==========

The tile alone, with its own constraints, has +22.7 ps of setup at SS in func
and capture and +317.3 ps in shift, and +8.8 ps of hold at FF in every mode.

Histograms
----------

The block flat in func at SS (``timing/rename_top_func_SS.rpt``):

.. code-block:: text

   setup slack by clock group (ps; endpoints in each slack range)
   group        endpoints     worst   total neg       < 0     0-10    10-20    20-50   50-100  100-200  200-500 500-1000  >= 1000
   bound               92    1120.3         0.0         0        0        0        0        0        0        0        0       92
   clk             103362       7.0         0.0         0        1        1      702    24024    17697     9036    51813       88
   ring_clk          1636     396.2         0.0         0        0        0        0        0        0        1      341     1294

The block flat in shift, one group a phase, setup at SS and hold at FF
(``timing/rename_top_shift_SS.rpt``, ``timing/rename_top_shift_FF.rpt``):

.. code-block:: text

   group        endpoints     worst   total neg       < 0     0-10    10-20    20-50   50-100  100-200  200-500 500-1000  >= 1000
   shift_clk_0      39512     117.8         0.0         0        0        0        0        0       13       33       12    39454
   shift_clk_1      21358      91.5         0.0         0        0        0        0        1       30      395     2380    18552
   shift_clk_2      21358     185.3         0.0         0        0        0        0        0        1       80       13    21264
   shift_clk_3      21358     258.9         0.0         0        0        0        0        0        0       78       16    21264
   test_clk             6     852.8         0.0         0        0        0        0        0        0        0        2        4

   hold slack by clock group (ps; endpoints in each slack range)
   shift_clk_0      39508       5.4         0.0         0       90     1868    20692     7551     8968      336        0        3
   shift_clk_1      21358       8.8         0.0         0        6     1310    10898     4078     4012       58        0      996
   shift_clk_2      21358       8.8         0.0         0        6     1310    10898     4078     4008       62        0      996
   shift_clk_3      21358       8.8         0.0         0        6     1310    10898     4078     4009       61        0      996

The tile alone in func, hold at FF (``timing/rename_tile_func_FF.rpt``):

.. code-block:: text

   group        endpoints     worst   total neg       < 0     0-10    10-20    20-50   50-100  100-200  200-500 500-1000  >= 1000
   clk              10699       8.8         0.0         0        3      641     5918     2123     2003       11        0        0
   ring_clk           172      19.1         0.0         0        0        9      125       36        2        0        0        0

The block's worst setup path in func at SS ends at ``disp_cpy_valid[28]``,
whose bus has the least slack against its 380 ps budget. A few rows of the
port table (``timing/rename_top_func_SS.rpt``):

.. code-block:: text

   bus                    dir clock         setup budget    slack   hold budget    slack  worst port
   cmt_count              inp clk                  500.0     42.9           0.0     73.8  cmt_count[21]
   dec_valid              inp clk                  430.0     38.6           0.0     45.9  dec_valid
   disp_cpy_valid         out clk                  380.0      7.0           0.0     89.0  disp_cpy_valid[28]
   disp_op_dst_tag        out clk                  380.0     24.7           0.0    110.9  disp_op_dst_tag[190]
   scan_in                inp -             bound 2000.0    925.7             -        -  scan_in[43]
   scan_out               out -             bound 2000.0   1120.3             -        -  scan_out[11]

The scan rows above come from reports-1, when the scan ports were timed
against the phase clocks. The constraints now time each scan port at its
``scan_clk`` pin, on which the forwarded shift clock ``scan_clk_p`` is
defined (``runs/scan_clocks.rst``).

In the tile alone the spine inputs carry 450 ps and 40 ps, and ``cpy_dest``
has the least setup slack of them (+26.5 ps at SS). The ports without a
timed path are the clocks, ``test_mode`` and ``scan_en`` (held in every
mode), the forwarded ``scan_clk`` and, outside shift, ``scan_run``.

Clocks
------

Every skew item passed (``clocks.rpt``). Each tile copy has the tile's own
skew, because all eight read the same SPEF, and the top's tree sets its
insertion delay:

.. code-block:: text

   INFO tile func SS clk                   skew 20.8 ps, insertion 319.8 to 340.6 ps, mean 328.7, over 5253 registers
   INFO u_tile_0 func SS clk               skew 20.8 ps, insertion 604.8 to 625.6 ps, mean 613.7, over 5253 registers
   INFO block func SS clk                  skew 63.7 ps, insertion 581.4 to 645.0 ps, mean 610.9, over 50932 registers
   INFO block func SS ring_clk             skew 16.4 ps, insertion 485.4 to 501.8 ps, mean 492.0, over 814 registers
   INFO tile shift SS shift_clk            skew 20.8 ps, insertion 338.4 to 359.2 ps, mean 347.3, over 5336 registers
   INFO block shift SS shift_clk_0         skew 67.1 ps, insertion 773.6 to 840.7 ps, mean 812.7, over 19730 registers
   INFO block shift SS shift_clk_1         skew 31.9 ps, insertion 718.6 to 750.5 ps, mean 733.0, over 10672 registers
   INFO block shift SS shift_clk_2         skew 26.0 ps, insertion 740.3 to 766.2 ps, mean 751.7, over 10672 registers
   INFO block shift SS shift_clk_3         skew 27.0 ps, insertion 841.7 to 868.8 ps, mean 853.7, over 10672 registers
   INFO block shift FF shift_clk_0         skew 35.0 ps, insertion 407.4 to 442.4 ps, mean 425.2, over 19730 registers

Phase 0 clocks the top's own registers as well as tiles 0 and 4, and has the
largest skew over the block.

IR drop
-------

Run reports-ir-1 wrote the IR reports of both levels on the final layouts of
route-12 (tile) and route-12e (top), with the report scripts of commit
04d6676. Release-1 (commit d5449ba) wrote the same summary on the same
layouts. ``make reports-ir`` took 54 s on 4 threads. It solves the static
drop of each rail in two cases. In shift every scan flop toggles, as in the
own shift check (``make own-ir-shift``), whose lines were the same before and
after the change. At the workload's power each instance takes its total
power from the table of the level's whole sign-off run
(``build/signoff/LEVEL/power/instances.tsv``). That table lists each tile
of the top at 0 W, so each tile takes instead the 4.695 mW of ``power_mw``
in the tile's own run (``build/signoff/rename_tile/report.json``), as the
sign-off run's power check does. The tables add up to the runs' own figures
(4.695 and 44.543 mW). Both cases feed the tile where the top's M7 straps
cross its M6 pins (264 points) and the top at its bumps (16 VDD and 17 VSS
points).

==================================  ==================================================
file in ``build/reports/ir``        contents
==================================  ==================================================
``summary.rpt``                     each level's drop against its split, both levels
                                    at 1.25 times their power against 3% a rail, and
                                    the workload drop against the sign-off runs'
``MODE/LEVEL.rpt``                  the power behind the figures, the worst drop of
                                    each rail with its place and layer, the ten worst
                                    cells, and the largest current in a strap piece
                                    and in a via array of each layer
``MODE/LEVEL.NET.drop.png``         drop map (``doc/images/*_func_drop.png`` for the
                                    workload)
``MODE/*.csv``, ``MODE/*.log``      the solver's voltages and currents, and the logs
==================================  ==================================================

The reports judge nothing. ``make reports-ir`` exits 0 once every file is
written, and fails when an input is missing or cannot be read, when the
power table names an instance that the layout does not hold or leaves one
out, and when ``build/signoff/LEVEL`` is absent. The functional part reads
the whole sign-off runs, so the release runs it after them.

From ``summary.rpt`` of reports-ir-1:

.. code-block:: text

   mode   rail    tile mW   tile %  of split    top mW    top %  of split  at 1.25 x %   of 3 %
   shift  VDD      12.000   0.4029     67.1%   127.022   1.3464     74.8%       2.1866    72.9%
   shift  VSS      12.000   0.4013     66.9%   127.022   1.3640     75.8%       2.2066    73.6%
   func   VDD       4.695   0.3113     51.9%    44.543   0.5334     29.6%       1.0559    35.2%
   func   VSS       4.695   0.3314     55.2%    44.543   0.5264     29.2%       1.0723    35.7%

   level        rail  sign-off %   here % difference  sign-off's worst instance
   rename_tile  VDD       0.2260   0.3113    +0.0853  u_checkpoints.g_checkpoint[12].copy_reg[2]$_DFF_P_ (64.017, 5.13)
   rename_tile  VSS       0.2551   0.3314    +0.0763  u_free_list.entry[60]$_SDFFE_PP0P_ (64.287, 108.54)
   rename_top   VDD       0.4609   0.5334    +0.0726  clkbuf_4_1_0__10943_ (192.672, 40.77)
   rename_top   VSS       0.4190   0.5264    +0.1074  clkbuf_1_0_0_clk (230.31, 73.44)

Shift uses three quarters of the budget and the workload a little over a
third. The tile uses more of its split than the top in the workload, and
the top more in shift, where each tile draws 12 mW. The sum adds each
level's worst drop wherever it lies, so it is an upper bound.

Our workload drop lies 0.07 to 0.11 points above the sign-off runs' at both
levels, with the same power and, for the top's VDD, the same worst
instance. We tried three causes on copies of the report script outside the
repository:

* Feed of the tile. The sign-off run holds all 66 M6 pin shapes of the tile
  ideal, where we feed 264 points on them. With a source every 0.27 um
  along every pin shape (5,390 points) the tile's VDD drop fell from 2.179 to
  2.095 mV and VSS stayed at 2.320 mV. This explains 0.012 points of VDD and
  nothing of VSS.
* Resistance above M7. The grid of M8 and M9 is solved at 0.4 ohm a square.
  At the kit's 0.34 and 0.36 the top's drop fell to 3.560 mV on VDD
  (0.5086%) and 3.334 mV on VSS (0.4763%), about a third of the VDD gap and
  half of the VSS gap. The sign-off run's value above M7 was not read, so
  this is a likely cause, not a shown one. The platform's wire and via
  values made no difference: without them the tile's figures were the same.
* Tile power at the top. The solver draws each tile's power at one point
  and reports the tile there, so our top's worst VSS drop lies at
  ``u_tile_0`` (3.685 mV), while the sign-off run's lies at
  ``clkbuf_1_0_0_clk``, where we have 3.377 mV (0.4824%). This moves where
  the worst lies but leaves our figure at the same cell 0.064 points higher.

What remains (about 0.07 points at the tile, where no layer above M6
takes part) is not explained. It lies in how the two solvers model the
cells' supply pins and the via arrays, which we did not examine. Our
figures are the higher ones, so the use of the budget above holds for
both.

Checks of the reports
---------------------

The histograms were compared once with the timer's own endpoint slack: for
the tile in func at SS, 5,091 endpoints have 50 to 100 ps of hold slack and
3,148 have 100 to 200 ps, which are the sums of the ``clk`` and
``ring_clk`` rows. The timing report judges one item, the wires, and fails
when a budget or a figure cannot be read. Given the routed stage's SPEF
with the final netlist, it printed ``FAIL rename_tile parasitics func SS
9 loaded drivers without wires`` and exited 1. The IR report was run once
with a tile power table that had one more line, for an instance
``u_spare_buffer`` that the tile does not hold. It printed ``instances.tsv
lists u_spare_buffer, which rename_tile does not hold``, wrote no summary
and exited 2. Without the table it printed ``cannot read
.../instances.tsv``, and with the sign-off folder absent it stopped before
any run.

Not in these reports
--------------------

* Current density. The largest currents are reported, not judged against
  a limit.
* The typical corner, and the tile's own views as the top reads them (see
  ``runs/handoff.rst`` for the figures with the tiles as models).
* ASAP7 has one set of extraction rules, so SS and FF read the same SPEF.
