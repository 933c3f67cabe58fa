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
