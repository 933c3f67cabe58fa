Sign-off excerpts
=================

Short excerpts of the sign-off command's reports on the route-8, route-11, route-12 and route-12e layouts, of release-1, of the ECO's top of release 1.1 (eco-2), and of both levels of release 1.3
(README, "Status"). Whole runs were made with ``signoff run
signoff/LEVEL.toml -j 5`` or ``-j 6``, with ``--record`` where a section says
so, into ``build/signoff/LEVEL``, and partial runs with ``--only`` into folders of
their own. The figures of a check are those of the run named above it.

Release 1.3, whole runs signoff-vt-tile-2 and signoff-tm-top-1
----------------------------------------------------------------

Both levels of release 1.3 on the development build, rebuilt from committed
files on an empty build folder (tile DEF d02362c1d652, top DEF
d15910cd9430), each with ``signoff run signoff/LEVEL.toml -j 6 --record``
into ``build/signoff/LEVEL``. The tile's run (``rename_tile_vt``, commit
8f9b078) ended in SIGNOFF PASS with 29 checks and wrote the same figures as
signoff-vt-tile-1. The top's run (``rename_top_test_mode``, commit
d28e83c), with the tile's report beside it, ended as below:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  bench        17 of 17 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 1368 s
   PASS  power        4 of 4 items passed, 1849 s
   PASS  slack        63 of 63 items passed, 2195 s
   PASS  drc          3 of 3 items passed, 3282 s
   PASS  mutants      2 of 2 items passed, 3326 s
   PASS  ir           2 of 2 items passed, 3886 s
   PASS  routing      6 of 6 items passed, 6095 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 717 s
   SIGNOFF PASS rename_top_test_mode: 31 passed; not applicable: antenna, rebuilt, record

   frozen  ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   goals   cells_added 6 (at most 6), cells_removed 0 (at most 0), nets_rerouted 17 (at most 17)
   slack   setup/func/SS 0.017952 ns, restore_id[2] to u_checkpoints.restore_kept[1]$_DFF_P_/D
   slack   hold/shift/FF 0.004415 ns, u_ring_node.held_read_data[16]$_DFFE_PP_/QN to u_ring_node.read_data[16]$_DFFE_PP_/D
   power   total 44.01 mW on the run test=workload, mode func, corner TT; leakage 0.0994 mW
   ir      drop/VDD 0.45557 % (at most 1.8); drop/VSS 0.41314 % (at most 1.8)
   faults  test_reads_zero caught by bench:run/test=ring,test_mode: TEST in capture: read 0, expected 1
           test_not_decoded caught by bench:run/test=ring,test_mode: node 0 TEST: 0, status 05, expected 0, status 01

``make signoff`` on a clean clone of commit 250c2f8 (signoff-clean-1) ran
both whole runs again without ``--record``: SIGNOFF PASS with 30 checks on
the tile and 32 on the top, every figure above unchanged; its excerpts are in
``runs/signoff_inputs.rst``.

Release-1
---------

Both whole runs of release-1 (commit d5449ba, ``signoff run
signoff/LEVEL.toml --release -j 6``, on layouts that are the same bytes as
route-12 and route-12e) ended in SIGNOFF PASS: the tile with 28 checks in
1,464 s and the top with 30 in 5,687 s. The ``record`` check of each found
the figures within 2% of ``runs/signoff.csv``. The excerpts are in
``runs/release.rst``.

ECO top, whole run signoff-eco-1
--------------------------------

The ECO's whole run on eco-2 (ECO DEF sha256 23cd512cbfac, the tile's GDS
and views unchanged), on commit a6eea5d with ``signoff run
signoff/rename_top_eco.toml -j 6 --record``, with the tile's whole run of
the same session (SIGNOFF PASS, 28 checks) under
``build/signoff/rename_tile``, ended in SIGNOFF PASS after 5,691 s of
checks and 602 s of faults, and wrote its figures to ``runs/signoff.csv``
under ``rename_top_eco``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 760 s
   PASS  bench        17 of 17 items passed, 905 s
   PASS  power        4 of 4 items passed, 1041 s
   PASS  slack        63 of 63 items passed, 2132 s
   PASS  mutants      2 of 2 items passed, 2856 s
           note: survivor 91 (control): ...rtl/tile/tile_rename.sv:180: u_tile_5.u_rename.quiet stuck at 0 in '!quiet', in the logic of u_tile_5.u_rename.take_apply
   PASS  ir           2 of 2 items passed, 3854 s
   PASS  constrained  26 of 26 items passed, 5314 s
   PASS  routing      6 of 6 items passed, 5691 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 602 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=41847 die_area_um2=1.1745e+05 core_area_um2=43786 cell_area_um2=10176 wire_length_um=1.2335e+06 power_mw=44.543 period_ns=0.952 setup_slack_ns=0.017559 hold_slack_ns=0.004417 timed_endpoints=80544 exceptions=25 excepted_endpoints=5182 max_delays_ns=19.202
   SIGNOFF PASS rename_top_eco: 31 passed; not applicable: antenna, rebuilt, record

   frozen  ports, pins, pin_order, outline, clock_tree, placement: 0 changes each; 3 changes allowed by frozen.except
           cells_added 6, cells_removed 3, cells_resized 0, cells_moved 0, nets_rerouted 23
   slack   setup/func/SS pass 0.017559 ns, dec_valid to u_input.group_src2[24]$_DFFE_PP_/D
   slack   hold/shift/FF pass 0.004417 ns, u_ring_node.held_read_data[16]$_DFFE_PP_/QN to u_ring_node.read_data[16]$_DFFE_PP_/D
   ir      drop/VDD 0.46086 % (at most 1.8); drop/VSS 0.419 % (at most 1.8)

The faults check's items are in ``runs/eco_bench.rst``.

Top, whole run on route-12e
---------------------------

The top's whole run on route-12e (top DEF sha256 a4775b32ab1d, the tile's
route-12 GDS and views unchanged), on commit f70e162 with ``signoff run
signoff/rename_top.toml -j 6 --record``, with the tile's whole-run report
of route-12 under ``build/signoff/rename_tile``, ended in SIGNOFF PASS
after 5,798 s and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 820 s
   PASS  gatesim      24 of 24 items passed, 1064 s
   PASS  power        4 of 4 items passed, 1771 s
           note: each rename_tile counts with the 4.695 mW of its own run
   PASS  electrical   19 of 19 items passed, 2302 s
   PASS  slack        63 of 63 items passed, 2304 s
           note: timed by the project's Liberty views as given, not flat: rename_tile
   PASS  ir           2 of 2 items passed, 2466 s
   PASS  drc          3 of 3 items passed, 3032 s
   PASS  mutants      2 of 2 items passed, 3127 s
           note: survivor 24 (all): rtl/common/rn_reset_sync.sv:10: u_ring_reset_sync.first_stage stuck at 1
           note: survivor 91 (control): rtl/tile/tile_rename.sv:180: u_tile_5.u_rename.quiet stuck at 0 in '!quiet', in the logic of u_tile_5.u_rename.take_apply
   PASS  clocks       21 of 21 items passed, 5377 s
   PASS  exceptions   3 of 3 items passed, 5377 s
   PASS  sdc          31 of 31 items passed, 5381 s
   PASS  constrained  26 of 26 items passed, 5386 s
   PASS  routing      6 of 6 items passed, 5798 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS rename_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS pass 0.017818 ns (at least 0), restore_id[2] to u_checkpoints.restore_kept[1]$_DFF_P_/D
   slack output_setup/func/SS pass 0.098396 ns (at least 0), restore_slot[0]$_DFF_P_/QN to disp_op_valid[28]
   slack hold/func/FF pass 0.005383 ns (at least 0), u_rename.cpy_dest[7]$_DFF_P_/QN to u_rename.grp_src1[39]$_DFF_P_/SI
   slack hold/shift/FF pass 0.004418 ns (at least 0), u_ring_node.held_read_data[16]$_DFFE_PP_/QN to u_ring_node.read_data[16]$_DFFE_PP_/D
   power total pass 44.54 mW on the run test=workload, mode func, corner TT
   ir drop/VDD pass 0.46086 % (at most 1.8), 3.23 mV at clkbuf_4_1_0__10943_ (192.672, 40.77)
   ir drop/VSS pass 0.419 % (at most 1.8), 2.93 mV at clkbuf_1_0_0_clk (230.31, 73.44)
   levels rename_tile pass build/signoff/rename_tile/report.json says PASS

Every other check (lock, size, structure, design, crossings, equiv,
placement, rtl, coverage, lvs, grid, parasitics, corners, macros) passed
too. Of the 44.54 mW, 37.56 mW are the eight tiles at the power of the
tile's own run and 6.98 mW the top's own cells. The four timing audits
(clocks, exceptions, sdc, constrained) ended 5,377 to 5,386 s into the run,
beside the other checks (``runs/audit_time.rst``). The run was made with
the machine shared by a CI rehearsal for its first 19 minutes.

The tile's run (commit 48adb12) and the top's (commit f70e162) read the
same tile: between the two commits no file under ``rtl/``, ``tb/``,
``model/``, ``designs/``, ``flow/constraints/``, ``tools/`` or
``scripts/`` changed, nor any sign-off configuration or limits file, and
the tile's ECO stage, run again for route-12e, gave the same DEF and GDS
bytes. Only the project rows of ``signoff/pending`` differ. The top's
``levels`` check found the tile's report PASS on that GDS and RTL.

Tile, whole run on route-12
---------------------------

The tile's whole run on route-12 (DEF sha256 2f45293f3c53), on commit
48adb12 with ``signoff run signoff/rename_tile.toml -j 6 --record``, ended
in SIGNOFF PASS after 1,636 s and wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        4 of 4 items passed, 1044 s
   PASS  ir           2 of 2 items passed, 1224 s
   PASS  coverage     3 of 3 items passed, 1261 s
   PASS  drc          3 of 3 items passed, 1361 s
   PASS  gatesim      24 of 24 items passed, 1362 s
   PASS  mutants      2 of 2 items passed, 1446 s
           note: survivor 0 (all): rtl/tile/rename_tile.sv:318: slot_old_producer[2] stuck at 1
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed, 1636 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS rename_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every other check (placement, size, grid, structure, design, lvs,
crossings, parasitics, corners, equiv, rtl, routing, clocks, exceptions)
passed too. ``record`` is not applicable in a run that writes the record.

Tile, whole run on route-11
---------------------------

The tile's first whole run at 16 checkpoints was made on route-11 (DEF
sha256 32d0e3b25bd3) with ``signoff run signoff/rename_tile.toml -j 6``,
without ``--record``, and with the bench of commit 777329f. It took about
28 minutes and failed two checks:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 987 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   FAIL  record       13 of 19 items passed, 0 s
           fail synth_cells: 27863, recorded as 31183 (within 624)
   SIGNOFF FAIL rename_tile (not signed off): 26 passed; failed: electrical, record;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other check passed, the audits of the constraints (``sdc``,
``constrained``, ``exceptions``, ``clocks``) and the new outline goal
(``die_area_um2`` = 7,769.3) among them. ``record`` failed only because
``runs/signoff.csv`` still held the figures of route-8, which a run with
``--record`` replaces. The port buffer of ``scan_out[0]`` had been placed
by the flow and then removed by setup repair in the clock tree stage
(``RSZ-0059 Removed 266 buffers``), which leaves the port on the chain's
last flop. The placement stage now keeps every signal port's buffer as
placed, and the forwarded clocks' buffers free, since the clock tree stage
delays them.

Tile, whole run on route-8
--------------------------

The tile's whole run started at the layout of route-8 (DEF sha256
9cc72418f266, GDS ef0224ab4332) with the bench as it stood between commits
956ba54 and a915686. The bench changed again before commit a915686, so its
bench, coverage and mutant figures below are those of that earlier bench.
The final bench's figures are in ``runs/bench.rst`` and ``runs/coverage.rst``
and in the top's run. The run took 7,423 s, most of it in the audit of the
constraints in each mode, and wrote its figures to ``runs/signoff.csv``
(``--record``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  equiv        5 of 5 items passed, 484 s
   PASS  rtl          5 of 5 items passed, 1566 s
   PASS  crossings    9 of 9 items passed, 1582 s
   PASS  electrical   19 of 19 items passed, 1951 s
   PASS  parasitics   3 of 3 items passed, 1956 s
   PASS  slack        45 of 45 items passed, 1959 s
   PASS  corners      14 of 14 items passed, 1960 s
   PASS  routing      6 of 6 items passed, 2214 s
   PASS  bench        16 of 16 items passed, 2298 s
   PASS  power        4 of 4 items passed, 2611 s
   PASS  coverage     3 of 3 items passed, 2732 s
   PASS  drc          3 of 3 items passed, 2788 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 22189 markers lie in 12 rules that stock blocks break too, and are not judged
   FAIL  gatesim      0 of 22 items passed, 2804 s
   PASS  ir           2 of 2 items passed, 2807 s
           note: static, with ideal supplies: VDD over its 66 pin shapes on M6; VSS over its 66 pin shapes on M6
   PASS  mutants      2 of 2 items passed, 2987 s
           note: survivor 0 (all): rtl/tile/rename_tile.sv:238: slot_old_producer[2] stuck at 1
   PASS  constrained  26 of 26 items passed, 7421 s
   PASS  exceptions   3 of 3 items passed, 7421 s
   PASS  clocks       21 of 21 items passed, 7421 s
   PASS  sdc          31 of 31 items passed, 7423 s
   SIGNOFF FAIL rename_tile (not signed off): 25 passed; failed: gatesim
   figures: synth_cells=31183 die_area_um2=7708.3 core_area_um2=7318.1 cell_area_um2=5421.5
            wire_length_um=2.8177e+05 power_mw=4.7672 period_ns=0.952 setup_slack_ns=0.029946
            hold_slack_ns=0.008705 timed_endpoints=32628 exceptions=14 excepted_endpoints=1814

The one failing check, ``gatesim``, runs the bench on the netlists from
random and all-ones starting states. Every run failed at the second
``ring_clk`` edge:

.. code-block:: text

   fail final/test=workload: fails from ones: BENCH FAIL, after:
        ERROR 18.300 ns cycle 16: ring frame cut after 1 bytes

The top registers each tile's ring reset and the tile's ring registers
clear synchronously behind it, so the ring outputs hold their power-up value
for the first two ``ring_clk`` edges of a reset. The bench read them from the
first edge. Commit a915686 starts the bench's ring monitor at the third edge
of a ring reset, and the interface now says when ``ring_out_*`` is 0. The
check then passed alone on the same layout:

.. code-block:: text

   signoff run signoff/rename_tile.toml --only gatesim -j 3
   PASS  gatesim      22 of 22 items passed, 992 s

Top, whole run
--------------

The top's whole run started on the route-8 layout (DEF sha256 851e95b73dd1,
GDS c3474468a1f9) with the bench of commit a915686. It was stopped after 65 minutes, before its audits of the
constraints in each mode had started: the tile's run spent 90 minutes in
them, and the top has twice its endpoints, so the run could not end within
the session. These checks had finished:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 93 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 516 s
   FAIL  crossings    10 of 12 items passed, 1565 s
   PASS  bench        16 of 16 items passed, 1565 s
   PASS  rtl          6 of 6 items passed, 1683 s
   PASS  coverage     3 of 3 items passed, 1910 s
   FAIL  gatesim      0 of 22 items passed, 2398 s
   PASS  placement    4 of 4 items passed, 2851 s
   PASS  lvs          7 of 7 items passed, 3086 s
   PASS  grid         7 of 7 items passed, 3262 s
   PASS  power        4 of 4 items passed, 3904 s
           note: the power of rename_tile is only what Liberty and power.macro_mw state, if anything,
                 so power and IR drop are estimates

The sign-off command's timing runs of the top had written their reports,
whose first paths give the worst slack of func at SS (setup +206.2 ps, hold
+20.1 ps) and at FF (hold +5.3 ps), and of capture at SS (setup +206.2 ps,
hold +20.1 ps). They are not a verdict: the run's own timing checks had not
ended.

``gatesim`` failed in every run from a random power-up state at time 0:

.. code-block:: text

   fail synth/test=workload: fails from seed2: BENCH FAIL, after:
        ERROR 0.000 ns cycle 0: scan_clk[0] pulsed outside shift

The divider can power up holding a token, which its asynchronous reset
clears in the same time step, but the bench's phase monitor counted that
edge. Commit 132a812 ignores an edge at time 0; the partial run below is
on that bench.

``crossings`` failed on two entries that matched no crossing:

.. code-block:: text

   fail other/*: *, scan_out: matches no crossing that an earlier entry has not taken
   fail other/*#2: *, disp_*: matches no crossing that an earlier entry has not taken

The top's scan outputs outside shift and its dispatch outputs in shift are
bounded static ports now, so no clock reaches them as a crossing. The two
entries were removed (commit 45f5d64), and the check passed alone:

.. code-block:: text

   signoff run signoff/rename_top.toml --only crossings -j 2
   PASS  crossings    10 of 10 items passed, 334 s

With that bench, the bench and the synthesized netlist's eleven runs pass,
and the routed netlist's eleven fail at time 0 on an assertion of the tile's
RTL (the top's check simulates the tiles as RTL):

.. code-block:: text

   signoff run signoff/rename_top.toml --only bench,gatesim -j 3
   PASS  bench        16 of 16 items passed, 897 s
   FAIL  gatesim      11 of 22 items passed, 965 s
   fail final/test=workload: fails from seed1, seed2, seed3: %Error: tile_free_list.sv:146:
        Assertion failed in rename_tb.dut.u_u_tile_4.u_free_list

   [0] %Error: tile_free_list.sv:146: Assertion failed in rename_tb.dut.u_u_tile_4.u_free_list

The assertion (the spine's free count never promises more than the prefetch
holds) is checked at every ``clk`` edge while the tile's ``rst_n`` is high,
and it fails at time 0, before any clock period has passed. Our reading,
not yet confirmed on a waveform: in the routed top ``clk`` reaches the tiles
through the clock tree, whose buffers start from random values in these
runs, so a tile can see a ``clk`` edge at time 0 while its ``rst_n``, which
the top's reset synchronizer drives, still holds a random value. The
synthesized netlist has no tree and passes. This is open (``signoff/pending``, ``top-gatesim``): the assertion,
or the way it is reached at time 0, needs a change with this run as its
reason.

The waveform did not bear this reading out. The failing edge is the first
rising edge of ``clk`` at 0.476 ns, where the tile's reset register still
holds its power-up value. ``runs/top_gatesim.rst`` gives the cause, the
change to both assertions and the check passing alone afterwards.


Top, second whole run on route-8
--------------------------------

A second whole run of the top (``signoff run signoff/rename_top.toml -j 8``,
``patience = 3``) started on the same route-8 layout with the locked limits
of commit 2702337 (planned cells of 48,000, scan ports timed at their pins)
and the tile's run of route-8 beside it. Every check up to ``power`` ended,
and all but ``gatesim`` passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 79 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  placement    4 of 4 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 453 s
   PASS  rtl          6 of 6 items passed, 742 s
   PASS  bench        16 of 16 items passed, 743 s
   PASS  coverage     3 of 3 items passed, 1010 s
   FAIL  gatesim      11 of 22 items passed, 1158 s
   PASS  lvs          7 of 7 items passed, 3051 s
   PASS  mutants      2 of 2 items passed, 4475 s
   PASS  grid         7 of 7 items passed, 4984 s
   PASS  crossings    10 of 10 items passed, 5441 s
   PASS  drc          3 of 3 items passed, 5560 s
   PASS  electrical   19 of 19 items passed, 5593 s
   PASS  parasitics   3 of 3 items passed, 5598 s
   PASS  macros       7 of 7 items passed, 5603 s
   PASS  slack        63 of 63 items passed, 5605 s
   PASS  corners      14 of 14 items passed, 5606 s
   PASS  power        4 of 4 items passed, 5995 s
           note: the power of rename_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

``gatesim`` failed on the tile's assertions that ``runs/top_gatesim.rst``
explains, and passed alone after their change. The power note came from the
tile's report, which a later partial run had emptied; the top's
configuration now names the tile's whole-run report (``runs/power_grid.rst``).
The audits of the constraints then ran for 2 h 27 min in shift and capture
at SS without ending, and the run was stopped so that its cores could serve
the next layout. A partial timing run on the scanclk-1 top
(``runs/scan_clocks.rst``) audited about 160 ports in 80 minutes in shift,
which puts the top's 1,928 ports at about ten hours a mode, longer than a
session. The top's whole run therefore stays open.

Top, netlist simulation on route-10
-----------------------------------

``signoff run signoff/rename_top.toml --only power,ir,gatesim -j 4`` on the
layout of run route-10 (commit c5261cc), with the tile's whole-run report of
route-8 beside it (same tile GDS):

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1614 s
   PASS  power        4 of 4 items passed, 2073 s
           note: the power of rename_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 3079 s
   ir drop/VDD pass 0.36686 % (at most 1.8), 2.57 mV at clkbuf_0_clk (296.082, 47.79)
   ir drop/VSS pass 0.29471 % (at most 1.8), 2.06 mV at clkbuf_6_6__f__009202_ (224.802, 30.78)

The power and drop of this run leave the tiles out (6.43 mW, the top's own
cells). Route-10 streamed the tile's GDS again from the same DEF, and the
GDS writer's timestamps gave it other bytes than the GDS of the tile's
whole run, so the top's run no longer took that run's power. The GDS is now
written without timestamps (commit 6001435), and the tile's whole run has
to be made again on it. Until then the workload's drop at the top stands on
run ir-1 of route-9, which counted every tile.

Early checks on the placed DEFs
--------------------------------

Both levels' early checks were run on the placed DEFs of route-8 with the
final constraints, as CI runs them:

.. code-block:: text

   rename_tile
   PASS  placement    2 of 2 items passed, 6 s
   PASS  constrained  26 of 26 items passed, 1050 s
   PASS  exceptions   3 of 3 items passed, 1050 s
   PASS  sdc          31 of 31 items passed, 1051 s
   figures: timed_endpoints=32628 exceptions=14 excepted_endpoints=1814 max_delays_ns=0.952

   rename_top
   PASS  placement    2 of 2 items passed, 15 s
   PASS  exceptions   3 of 3 items passed, 1349 s
   PASS  sdc          31 of 31 items passed, 1356 s
   PASS  constrained  26 of 26 items passed, 1365 s
   figures: timed_endpoints=69996 exceptions=25 excepted_endpoints=5230 max_delays_ns=19.202

Top, power and drop on route-9
------------------------------

After the power grid was rebuilt, the top's power and drop checks ran alone
on route-9 (run ir-1, ``runs/power_grid.rst``), fed at the bumps and with
each tile at the 4.767 mW of its own run. Both passed: 44.53 mW, and 0.49%
on VDD and 0.42% on VSS against 1.8%. The run was not recorded, so
``runs/signoff.csv`` still holds no figure of the top.

``runs/signoff.csv`` is written by the sign-off command (``--record``) from
the tile's whole run on route-12 and the top's on route-12e.

