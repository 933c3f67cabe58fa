Release 1.1
===========

Release 1.1 is commit 7c47089. Run release-2 signed it off on 2026-12-23:
``make release`` on a clean clone of that commit, next to the project's
lock, with ``build/`` linked to an empty folder in the build cache, started
at 12:12:47 UTC and ended at 14:45:28 UTC (2 h 33 min). Nothing else wrote
to that build folder while it ran. ``scripts/release.sh`` rebuilds both
levels from the frozen RTL, then the patched copies, the patched synthesis
and the ECO stage on the routed 1.0 top with both equivalence proofs, writes
the hand-off with the tile's views and the ECO's top, runs the tile's whole
run beside the timing reports and then the ECO's (``signoff run
signoff/rename_top_eco.toml --release -j 6``) beside the own checks and the
netlist simulations of the ECO's top, and ends with the IR reports, the
hand-off's reports and ``make check-handoff``.

Stages
------

The times are those of ``build/release/stages.txt``; stages on one line
ran side by side.

==================  ========  =======  ===============================================
stage               started   seconds  beside
==================  ========  =======  ===============================================
layout              12:12:47      304  synthesis and the layout flow of both levels
eco                 12:17:51      139  patched copies, patched synthesis, ECO stage,
                                       both proofs
handoff             12:20:10       17
tile.signoff        12:20:27    1,674  reports (``make reports-eco``), 283 s
top.signoff         12:48:21    6,887  own-checks (``make own-checks-eco
                                       own-scan-clocks-eco``), 233 s, then
                                       ``make gatesim-eco``, 34 s
reports-ir          14:43:08       64
handoff-reports     14:44:12        2
check-handoff       14:44:14       74
whole run           12:12:47    9,161  2 h 33 min
==================  ========  =======  ===============================================

The ECO's whole run took 6,887 s, of which its faults took 791 s; its
routing check ended 6,078 s into the run. Release-1's top run took 5,687 s
with no fault.

Verdicts
--------

Both levels end in SIGNOFF PASS under ``--release``. The tile's run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 889 s
   PASS  mutants      2 of 2 items passed, 1182 s
           note: survivor 0 (all): rtl/tile/rename_tile.sv:318: slot_old_producer[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 4)
   PASS  sdc          31 of 31 items passed, 1670 s
   PASS  record       29 of 29 items passed, 0 s
   figures: ... synth_cells=27863 die_area_um2=7769.3 core_area_um2=7377.4 cell_area_um2=5589.1 wire_length_um=2.6533e+05 power_mw=4.6949 period_ns=0.952 setup_slack_ns=0.029106 hold_slack_ns=0.008087 timed_endpoints=46878 exceptions=14 excepted_endpoints=1814 max_delays_ns=0.952
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The ECO's top run:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  frozen       7 of 7 items passed, 304 s
           note: placement: frozen.except allows 3 changes
   PASS  bench        17 of 17 items passed, 462 s
   PASS  gatesim      24 of 24 items passed, 1284 s
   PASS  slack        63 of 63 items passed, 2121 s
   PASS  power        4 of 4 items passed, 2273 s
           note: each rename_tile counts with the 4.695 mW of its own run
   PASS  mutants      2 of 2 items passed, 3314 s
           note: survivor 91 (control): .../eco/src/rtl/tile/tile_rename.sv:180: u_tile_5.u_rename.quiet stuck at 0 in '!quiet', in the logic of u_tile_5.u_rename.take_apply
   PASS  ir           2 of 2 items passed, 4849 s
   PASS  constrained  26 of 26 items passed, 5615 s
   PASS  routing      6 of 6 items passed, 6078 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 791 s
   PASS  record       32 of 32 items passed, 0 s
   figures: ... synth_cells=41847 die_area_um2=1.1745e+05 core_area_um2=43786 cell_area_um2=10176 wire_length_um=1.2335e+06 power_mw=44.543 period_ns=0.952 setup_slack_ns=0.017559 hold_slack_ns=0.004417 timed_endpoints=80544 exceptions=25 excepted_endpoints=5182 max_delays_ns=19.202
   SIGNOFF PASS rename_top_eco: 32 passed; not applicable: antenna, rebuilt

The ``record`` check compared each run's figures with ``runs/signoff.csv``
(the tile's row of 1.0 and the ECO's row of signoff-eco-1) and found them
within 2%. The ``faults`` check planted the four ``[[fault]]`` entries of
the configuration, the whole RTL patch reverted first, and each failed the
bench (review item R36). ``goals`` found ``cells_added`` 6, ``cells_removed``
3 and ``nets_rerouted`` 23 within their bounds of 6, 3 and 23, and
``frozen`` found no change of ports, pins, pin order, outline, clock tree or
placement beyond the three cells that ``except`` lists (0 resized, 0
moved). ``signoff/pending`` held the one project row ``spine-overflow``,
which names no check of the sign-off command. The frozen 1.0 top's
configuration (``signoff/rename_top.toml``) was not run in release-2.

Hand-off
--------

The manifest of ``build/handoff`` names commit 7c47089 with a clean tree,
the tile from ``build/rename_tile`` and the top from
``build/rename_top_eco``.

===================  ================================================================
file                 sha256
===================  ================================================================
``rename_tile.def``  2f45293f3c53abb3d015bc572405a77d3e52bf7fec51735b571d264996027162
``rename_tile.gds``  df9fcf114fc2784ffeccafc69a57d696ccac3e2a28a20ba7594d80752dab5521
``rename_tile.v``    fc57b523a793acdf5efcdf8e9141e54e44a7e4b6d275b14265d43f50a4479f6f
``rename_top.def``   23cd512cbfac620a53ae547ad4d825637d4b315b6229b79cef6876f9f1df57d7
``rename_top.gds``   2cfe78809b197026ac6661a3a6ce3045041b043b9c47540f9d444e3bb27f69de
``rename_top.v``     2e770ff5a5e58bcc85a9cb3d870668174d1662eceae35be93a4ae4691c852151
===================  ================================================================

The tile's DEF, GDS and netlist have the same sha256 as in release-1
(table of release 1.0 below), so the tile is the same bytes. The top's DEF,
GDS and netlist are new; they are the same bytes as eco-2 and as the ECO
built by the CI rehearsal ci-2 (``runs/eco.rst``). The top's LEF has the
same content as the 1.0 top's LEF built in the same folder.

Own checks and simulations
--------------------------

``make own-checks-eco own-scan-clocks-eco``, ``make gatesim-eco`` and
``make check-handoff`` passed. As ``scripts/release_figures.py`` prints
them from the build folder:

.. code-block:: text

   figure                    rename_tile rename_top_eco
   verdict                          PASS           PASS
   passed                             28             32
   setup_ps                         29.1           17.6
   hold_ps                           8.1            4.4
   power_mw                         4.69          44.54
   ir_drop_pct                     0.255          0.461
   placed_cells                    32730          71954
   mutants_pct                      96.7          100.0
   control_mutants_pct             100.0           95.0
   scan ports flat FF: worst hold 41.6 ps (scan_in[5])
   scan ports views FF: worst hold 41.6 ps (scan_in[5])
   SCAN PASS
   SCAN PASS
   RESET PASS
   check-handoff: PASS
   release figures: the tile and the ECO's top SIGNOFF PASS under --release, every stage passed

Against release 1.0
-------------------

==========================  ===============  ===============  ==========================
figure                      release-1        release-2        note
==========================  ===============  ===============  ==========================
top checks passed           30               32               ``frozen`` and ``faults``
top setup at sign-off       +17.8 ps         +17.6 ps         worst path now dec_valid
                                                              to group_src2[24]
top hold at sign-off        +4.418 ps        +4.417 ps        same ring-node path
top SLVT share              24.12%           24.12%           own checks
top hold-buffer area        3.04%            3.04%            own checks
top routed cells            71,951           71,954           6 added, 3 removed
top power, workload         44.54 mW         44.54 mW
top workload drop, VDD      0.461%           0.461%           sign-off ``ir``
top run time                5,687 s          6,887 s          faults 791 s
whole release               7,688 s          9,161 s
tile                        same bytes       same bytes       DEF, GDS, netlist
==========================  ===============  ===============  ==========================

Release 1.0
===========

Release 1.0 is commit d5449ba. Run release-1 signed it off on 2026-12-23:
``make release`` on a clean clone of that commit, with ``build/`` linked to
an empty folder in the build cache, started at 01:08:37 UTC and ended at
03:16:45 UTC. Nothing else wrote to that build folder while it ran. The
script (``scripts/release.sh``) rebuilds both levels from the RTL, writes
the hand-off, runs the tile's whole sign-off run beside the timing reports
and then the top's beside the own checks and the netlist simulations, both
with ``signoff run signoff/LEVEL.toml --release -j 6``. The IR reports come
after both runs, because the workload's part takes each instance's power
from them. The reports then join the hand-off, and ``make check-handoff``
reads the whole folder back.

Stages
------

Stages on one line ran side by side, so the total is less than their sum.
The times are those of ``build/release/stages.txt``.

==================  ========  =======  ===============================================
stage               started   seconds  beside
==================  ========  =======  ===============================================
layout              01:08:37      340  synthesis and the layout flow of both levels
handoff             01:14:17       96
tile.signoff        01:15:53    1,464  reports (``make reports-flat reports-timing
                                       reports-clocks``), 284 s
top.signoff         01:40:17    5,687  own-checks (``make own-checks
                                       own-scan-clocks``), 232 s, then gatesim, 33 s
reports-ir          03:15:04       45
handoff-reports     03:15:49        2
check-handoff       03:15:51       54
whole run           01:08:37    7,688  2 h 8 min
==================  ========  =======  ===============================================

The tile's run took 1,464 s (1,636 s on route-12 at commit 48adb12) and the
top's 5,687 s (5,798 s on route-12e at commit f70e162). The top's timing
audits of all three modes ended 5,267 s into its run.

Verdicts
--------

Both levels end in SIGNOFF PASS under ``--release``. The tile's run:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1290 s
           note: static, with ideal supplies: VDD over its 66 pin shapes on M6; VSS over its 66 pin shapes on M6
   PASS  gatesim      24 of 24 items passed, 1358 s
   PASS  mutants      2 of 2 items passed, 1440 s
           note: survivor 0 (all): rtl/tile/rename_tile.sv:318: slot_old_producer[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 4)
   PASS  sdc          31 of 31 items passed, 1458 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   figures: ... synth_cells=27863 die_area_um2=7769.3 core_area_um2=7377.4 cell_area_um2=5589.1 wire_length_um=2.6533e+05 power_mw=4.6949 period_ns=0.952 setup_slack_ns=0.029106 hold_slack_ns=0.008087 timed_endpoints=46878 exceptions=14 excepted_endpoints=1814 max_delays_ns=0.952
   SIGNOFF PASS rename_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's run:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 348 s
   PASS  gatesim      24 of 24 items passed, 981 s
   PASS  slack        63 of 63 items passed, 1948 s
   PASS  mutants      2 of 2 items passed, 2881 s
           note: survivor 91 (control): rtl/tile/tile_rename.sv:180: u_tile_5.u_rename.quiet stuck at 0 in '!quiet', in the logic of u_tile_5.u_rename.take_apply
   PASS  power        4 of 4 items passed, 3845 s
           note: each rename_tile counts with the 4.695 mW of its own run
   PASS  ir           2 of 2 items passed, 4256 s
   PASS  constrained  26 of 26 items passed, 5267 s
   PASS  routing      6 of 6 items passed, 5676 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   figures: ... synth_cells=41957 die_area_um2=1.1745e+05 core_area_um2=43786 cell_area_um2=10176 wire_length_um=1.2333e+06 power_mw=44.543 period_ns=0.952 setup_slack_ns=0.017818 hold_slack_ns=0.004418 timed_endpoints=80544 exceptions=25 excepted_endpoints=5182 max_delays_ns=19.202
   SIGNOFF PASS rename_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared each run's main figures with
``runs/signoff.csv`` and found them within 2%, and the top's ``levels``
check found the tile's run on the same GDS and RTL. No ``[[fault]]`` is
listed, so ``faults`` was not applicable, and ``rebuilt`` lists no view.
``signoff/pending`` held one project row (``spine-overflow``) during both
runs. It names no check of the sign-off command, and neither run counted
it.

Hand-off
--------

The manifest of ``build/handoff`` names commit d5449ba with a clean tree.
The layouts, and so every figure that comes from them, are the same bytes
as route-12 (tile) and route-12e (top), from which the README's figures
were taken.

===================  ================================================================
file                 sha256
===================  ================================================================
``rename_tile.def``  2f45293f3c53abb3d015bc572405a77d3e52bf7fec51735b571d264996027162
``rename_tile.gds``  df9fcf114fc2784ffeccafc69a57d696ccac3e2a28a20ba7594d80752dab5521
``rename_tile.v``    fc57b523a793acdf5efcdf8e9141e54e44a7e4b6d275b14265d43f50a4479f6f
``rename_top.def``   a4775b32ab1d27428993cea5871035e85367eb4f4e7ce8d0417f285cfdda9f2f
``rename_top.gds``   59e534a0669531cea3d175a6467b9ac23d71caccbba91d9362141fe274a18c00
``rename_top.v``     16438946569651fa2bea4048689d2ef9c5d14e887727b744f9eacf9864896d70
===================  ================================================================

Own checks and simulations
--------------------------

``make own-checks own-scan-clocks``, ``make gatesim`` and ``make
check-handoff`` passed. The least margins, as ``scripts/release_figures.py``
prints them from the build folder:

.. code-block:: text

   scan ports flat FF: worst hold 41.6 ps (scan_in[5])
   scan ports views SS: worst hold 100.3 ps (scan_in[9])
   flat setup: 8.1 ps (capture SS)
   flat hold: 5.5 ps (capture FF)
   skew in a tile: 24.0 ps (shift SS shift_clk_3)
   skew over the block: 50.2 ps (shift SS shift_clk_0)
   PASS rename_tile shift VDD worst 2.82 mV (0.403%) over 98268 pins, 264 sources, 12.00 mW (limit 0.6% of 0.7 V)
   PASS rename_top shift VDD worst 9.42 mV (1.346%) over 1238637 pins, 16 sources, 127.02 mW (limit 1.8% of 0.7 V)
   PASS rename_top shift VSS worst 9.55 mV (1.364%) over 1238637 pins, 17 sources, 127.02 mW (limit 1.8% of 0.7 V)
   PASS rename_tile SLVT cells 6.95% (2274 of 32730 cells) (limit 25.0%)
   PASS rename_top SLVT cells 24.12% (17358 of 71951 cells) (limit 25.0%)
   PASS rename_tile hold buffer area 1.31% (1153 buffers, 73.3 of 5589.1 um2) (limit under 7.0%)
   PASS rename_top hold buffer area 3.04% (4622 buffers, 308.8 of 10175.9 um2) (limit under 7.0%)
   SCAN PASS
   SCAN PASS
   RESET PASS
   check-handoff: PASS
   release figures: both levels SIGNOFF PASS under --release, every stage passed

The IR reports (``runs/reports.rst``, "IR drop") gave the following, the
same figures as reports-ir-1 on the same layouts.

.. code-block:: text

   mode   rail    tile mW   tile %  of split    top mW    top %  of split  at 1.25 x %   of 3 %
   shift  VDD      12.000   0.4029     67.1%   127.022   1.3464     74.8%       2.1866    72.9%
   shift  VSS      12.000   0.4013     66.9%   127.022   1.3640     75.8%       2.2066    73.6%
   func   VDD       4.695   0.3113     51.9%    44.543   0.5334     29.6%       1.0559    35.2%
   func   VSS       4.695   0.3314     55.2%    44.543   0.5264     29.2%       1.0723    35.7%

Against the README
------------------

Every figure in the README's two tables is the same in release-1, because
both final layouts are the same bytes as the runs that the tables name:

* Synthesis gave 27,863 cells with 7,709 registers for the tile and 41,965
  with 10,805 for the top. The sign-off command's ``synth_cells`` reads
  41,957 for the top, since its count leaves out the eight tile instances.
* Setup, hold, power and the workload drop of both sign-off runs, the
  mutant and coverage figures, and every own check's least margin above
  are those of the tables.
* The placed counts (30,986 and 56,247), the SLVT share at placement and
  the chain lengths (771 and 772 flops) come from ``make check-layout``,
  which ci-release ran on the same commit.

What changed is in the runs themselves. The tile passed 28 checks where
its run at 48adb12 passed 27, and the top 30 where its run at f70e162
passed 29, because ``record`` compared figures this time instead of
writing them. Both runs took less time (1,464 and 5,687 s against 1,636
and 5,798 s).

Before the release
------------------

A whole run of the tile under ``--release`` on commit 46ef89d, on an
earlier build of route-12 in the build cache, ended in SIGNOFF PASS with 28 checks
in 1,728 s. It showed that the project row in ``signoff/pending`` does not
keep a release run open, and that the tile's outline goal passes once it
stands only in the locked limits.

Not run in the release
----------------------

``make release`` does not run ``make check-layout``, ``make check-route``
or ``make equivalence``. The rehearsal of ``.ci/run`` on a clean clone of
commit d5449ba (ci-release) ran them on a rebuild of the same layouts:
``ci: 7 passed, 0 failed`` in 16 minutes, with both final DEFs the same
bytes as release-1's (tile 2f45293f3c53, top a4775b32ab1d), ``make
check-layout`` and ``make check-route`` passing in every mode at both
levels, and both final netlists proved equal to the RTL. The sign-off command's own ``equiv`` check passed in both whole
runs.
