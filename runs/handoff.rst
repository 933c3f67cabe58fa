Hand-off views
==============

Run handoff-1 wrote the hand-off folder of both levels from the final
layouts of run route-8 (layout flow of commit 956ba54) and read every view
back. The folder's manifest names commit a31d1fc with a clean tree. The
layouts were copies of route-8's, so the stage rules would have rebuilt them
from synthesis; every final file was therefore given to make as old:

.. code-block:: text

   make -o build/rename_tile/6_final.odb -o ... PNR_THREADS=3 handoff
   make PNR_THREADS=3 check-handoff

The ``-o`` list holds ``6_final.odb``, ``.def``, ``.gds``, ``.v`` and
``.spef`` of both levels, both LEF abstracts and the six Liberty models.

What was written
----------------

The folder holds 36 files in 1.4 GB: for each level the database, DEF, GDS,
LEF, netlist, SPEF, three Liberty models and nine SDC files, and the
manifest. The tile's DEF has the sha256 ``9cc72418f266``, the same as in the
CI rehearsal of ``runs/layout.rst``.

OpenROAD cannot read the router's database (its schema is newer), so the DEF
goes beside it.

Each SDC was written by reading the level's constraints on its routed
database and SPEF, with the tree built, and writing them out again. The 18
sessions took 2 min 10 s on 3 threads. The port budgets keep their values
and name the register that they count from, and that register changes with
the corner (``u_checkpoints.g_slot[5].slot_map[82]`` at SS,
``g_slot[14]`` at FF and ``g_slot[12]`` at TT for the tile's ``clk``). Apart
from that name, the files of one mode are the same at every corner. The
worst slack of each session, in ps, with the tiles as models at the top:

=======  =========  ========  ========  ========  ========  ========  ========
level    mode       setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=======  =========  ========  ========  ========  ========  ========  ========
tile     func       22.72     81.87     111.77    16.12     13.04     8.84
tile     shift      317.29    507.15    608.80    15.67     13.04     8.84
tile     capture    22.72     81.87     111.77    16.12     13.04     8.84
top      func       19.13     144.71    214.40    20.14     11.60     5.38
top      shift      89.21     456.32    660.98    20.14     11.60     5.38
top      capture    19.13     144.71    214.40    20.14     11.60     5.38
=======  =========  ========  ========  ========  ========  ========  ========

The top's func setup slack at SS is 19.1 ps here, with the tiles as models,
and 7.0 ps flat (``runs/reports.rst``). We have not traced the difference.

Read-back checks
----------------

``make check-handoff`` took 1 min 46 s and failed on one item, the top's
Liberty arcs at every corner:

.. code-block:: text

   check_manifest: PASS, 36 files, commit a31d1fca85c3abbf404de4007f4620d2bd1a6a85 (a31d1fc)
   check_lef rename_tile: PASS, 4 items
   check_lef rename_top: PASS, 4 items
   PASS      rename_tile SS arcs                0 pins in no arc , 2 constant in every mode (scan_en, test_mode) (limit 0 pins)
   FAIL      rename_top SS arcs                 4 pins in no arc {scan_clk[3]} {scan_clk[2]} {scan_clk[1]} {scan_clk[0]}, 2 constant in every mode (scan_en, test_mode) (limit 0 pins)
   check_sdc rename_top_func_SS: PASS, 8 items
   check_gds rename_tile content pass  618417 instances and 516743 shapes, its own GDS 618417 and 516743
   check_gds rename_top: PASS
   check-handoff: FAIL

==================  ========================================  ================================
check               what it compares                          result
==================  ========================================  ================================
manifest            sha256 of every file, no file unlisted    36 files pass
LEF                 outline, pins, directions and shapes of   pass at both levels (666 and
                    the LEF against the database              1,921 pins)
Liberty             pins and directions against the LEF, a    tile passes at SS, TT and FF;
                    timing arc at every pin                   top fails at each corner
SDC                 worst setup and hold slack, of all        18 of 18 pass, all 108 figures
                    paths, from the inputs and to the         equal to 0.01 ps
                    outputs, on netlist and SPEF with the
                    top linked on the tile's LEF and Liberty
GDS                 top cell, outline, pin shapes and labels  pass at both levels
                    against the DEF, and at the top the
                    eight tiles' places and content
==================  ========================================  ================================

The miss is real. The top's models leave ``scan_clk[0]`` to ``scan_clk[3]``
without a timing group, so no path reaches the forwarded shift clocks, and
the chip cannot time the scan ports against them from these views. The
views are written from the layout flow's constraints, where those ports
carry generated clocks, and we have not found why the models keep no arc
for them. It is listed as ``handoff-scan-clk-arcs`` in ``signoff/pending``. ``test_mode`` and
``scan_en`` have no arc in either model either, but every mode holds them
constant, which the check accepts by reading the case analysis of all three
mode files.

Failures on damaged files
-------------------------

Each check was seen to fail on a damaged copy in a scratch folder that
linked every other file of the hand-off.

==================  ===============================================  ==================================================
check               damaged copy                                     what it printed (exit 1 each time)
==================  ===============================================  ==================================================
GDS                 the tile's GDS cut to its first 20 MB            ``Unexpected end-of-file (position=19999994,
                                                                     record number=2246214, cell=rename_tile)``
GDS                 the tile's GDS with the label of                 ``pin shapes FAIL ... 1 missing [('M3', (45576, 0,
                    ``ckpt_restore_id[0]`` removed and the pin       45594, 38))], 1 extra [('M3', (45720, 0, 45738,
                    shape of ``ckpt_restore_id[1]`` moved 0.144 um   38))]`` and ``labels FAIL ... 1 without a label
                                                                     on their shape ['ckpt_restore_id[0]']``
LEF                 the tile's LEF with the same pin moved           ``FAIL rename_tile pin shapes 1 pins differ
                                                                     {ckpt_restore_id[1]}``
Liberty             the tile's SS model cut to 1.5 MB                a syntax error at line 40628, and the check
                                                                     stopped
Liberty             the tile's SS model with ``ckpt_restore_valid``  ``FAIL rename_tile SS pins 664 in the model, 1
                    renamed                                          missing ckpt_restore_valid, 1 extra
                                                                     ckpt_restore_ok``
SDC                 the tile's func SS file with the setup budget    ``FAIL rename_tile_func_SS max -2.44 ps read back
                    of ``cpy_dest[3]`` raised from 450 to 500 ps     (limit 22.72 ps as written)``, and the same for
                                                                     ``max_inputs``
manifest            the damaged folder above                         ``rename_tile.lef: FAILED`` for each changed file
                                                                     and ``check_manifest: FAIL, files differ``
manifest            an extra file ``notes.txt`` in the folder        ``files not in the manifest: notes.txt``
==================  ===============================================  ==================================================

Not checked
-----------

* The DEF is compared with the GDS, and the database with the LEF, but the
  DEF and the database are not compared with each other. Both are written
  by the ECO stage from the same design.
* The netlists and SPEFs are checked through the timing figures alone, and
  the top's models are read and compared but time no chip netlist here.
* Nothing checks that each Liberty model belongs to the corner in its name.
* The GDS gets no DRC or LVS here. Those are the sign-off command's.
* The figures that the SDC check compares with stay in ``build/`` beside
  the views, outside the hand-off folder.

Run handoff-2: arcs of the forwarded shift clocks
-------------------------------------------------

Run handoff-2 wrote and read back the hand-off of both levels from the
layout of commit d30507a, built by ``make layout`` in a folder of its own
(4 threads for floorplan and placement, 8 for the later stages) and copied.
Its final DEFs have the sha256 ``3d899cdf1047`` (tile) and ``59faa014a23c``
(top), so it is not route-10's layout. The stage stamps record 8 threads and
this run used 4, so the final files were again given to make as old:

.. code-block:: text

   make -o build/rename_tile/6_final.odb -o ... PNR_THREADS=4 LATE_THREADS=4 handoff
   make PNR_THREADS=4 LATE_THREADS=4 check-handoff

The ``-o`` list holds ``6_final.odb``, ``.def``, ``.gds``, ``.v`` and
``.spef`` of both levels, the tile's LEF and its three Liberty models. The
top's views and all 18 resolved SDC files were written in the run. At
d30507a the check failed as in handoff-1, on the top's arcs at every corner:

.. code-block:: text

   FAIL      rename_top SS arcs                 4 pins in no arc {scan_clk[3]} {scan_clk[2]} {scan_clk[1]} {scan_clk[0]}, 2 constant in every mode (scan_en, test_mode) (limit 0 pins)
   check_liberty SS: FAIL, 1 of 6 items
   check-handoff: FAIL

Cause
~~~~~

The model writer gives no arc to an output that a generated clock reaches,
and says nothing about it. A netlist of two divider flops, two phase buffers
and two forwarded outputs showed it: with the phase clocks defined on the
buffers the outputs had no arc, whether or not the outputs carried generated
clocks of their own, and with no phase clock they got ``rising_edge`` arcs
from ``test_clk``. The top's layout constraints define ``shift_clk_p`` on
each phase buffer of the divider and ``scan_clk_p`` on each ``scan_clk[p]``,
so all four outputs came out bare. The checks and arcs of the scan ports
were written against ``test_clk``, since the writer refers a generated clock
to its master.

Fix
~~~

Each corner's session of the top's views (``flow/pnr/top_views.tcl``,
commit 04ed62e) writes the model as before, then deletes the eight phase
clocks and writes a second model, in which the divider's flops launch every
phase as data on ``test_clk``. Its two arcs (early and late) from
``test_clk`` to each ``scan_clk[p]`` go into the first model, with their
lookup tables under new names. The path behind ``scan_clk[0]`` at SS, late,
is the one that the layout balanced:

.. code-block:: text

    0.0   33.0 ^ u_shift_divider.token[0]$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
  100.3  133.3 ^ u_shift_divider.token[0]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
   71.7  267.3 v u_shift_divider.g_phase[0].u_phase_buffer.u_buffer/Y (BUFx4_ASAP7_75t_R)
   68.8  565.4 v clkbuf_leaf_3_net13514/Y (BUFx8_ASAP7_75t_R)
   41.0  782.5 v forwarded_delay19946/Y (BUFx4_ASAP7_75t_R)
    1.3  814.2 v scan_clk[0] (out)

The views' sessions take 29 to 37 s a corner, against 21 to 25 s before.

Timing the scan ports through the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An arc at every pin does not show that a chip can time the scan ports from
the models. ``chip_shift.sdc`` (commit 988e6ca) holds the shift constraints
of a chip that instantiates the top's model, and ``make check-handoff``
now times it (``scripts/handoff/check_shift_view.tcl``). At each corner one
session times the handed-off netlists flat, with their SPEF and the top's
resolved shift SDC, and a second times a chip of one model with
``chip_shift.sdc``. For every scan port it compares the worst setup and
hold slack and the port's clock, and for every phase the rising latency of
``scan_clk[p]``.

Compared directly, the models give every scan port 38 to 79 ps less slack
than flat timing at SS (18 to 41 ps at FF), in setup and hold alike, and at
SS the hold of the scan inputs on phases 1 to 3 differs by up to 61 ps. The
reports show where that comes from:

.. code-block:: text

   flat, scan_in[3] hold at SS
   -49.9  818.5   clock reconvergence pessimism
          248.6   slack (MET)
   models, scan_in[3] hold at SS
     0.0   38.7   clock reconvergence pessimism
          196.3   slack (MET)

The forwarded clock and the registers of its phase share the clock path from
``test_clk`` through the divider and most of the phase's tree, and flat
timing takes the derate on that part back once (49.9 ps here). Through a
model the only common point is its ``test_clk`` pin, so no timer can give
that credit. Less the credit, the models agree with flat timing to within
-7.0 and +2.6 ps on all 184 ports at SS, and the latencies of the forwarded
clocks agree within 3.5 ps. So this is neither a miss, since flat timing
meets with the margins below, nor a fault of the new arcs. A limit on the
direct difference would only track how deep in the tree the forwarded
clocks branch off, and could not tell a wrong arc from that. The check
therefore takes each port's credit from the flat report and holds the
models to flat slack less that credit within 10 ps, the hold uncertainty of
the block's constraints. The pessimism goes to the integration notes.

=================  ==================  =================  ======================  ==========================
corner             latency, models     credit (flat)      models less credited    worst hold, models / flat
                   against flat                           flat, all ports
=================  ==================  =================  ======================  ==========================
SS                 within 3.5 ps       39.1 to 75.1 ps    -7.0 to +2.6 ps         52.8 / 105.0 ps
                                                                                  (``scan_in[11]``)
TT                 within 3.5 ps       25.6 to 52.1 ps    -6.5 to +2.7 ps         28.8 / 64.7 ps
                                                                                  (``scan_in[11]``)
FF                 within 3.2 ps       18.7 to 38.9 ps    -5.3 to +2.4 ps         9.6 / 36.2 ps
                                                                                  (``scan_in[11]``)
=================  ==================  =================  ======================  ==========================

Corners and drivers
~~~~~~~~~~~~~~~~~~~

Both levels write each corner's model in a session of its own, and each
session's log reads the 15 cell libraries of its own corner and no other.
Both write from ``view.sdc``, which holds no ``set_driving_cell`` line (156
lines at the tile, 230 at the top). A new check
(``scripts/handoff/check_corners.py``, commit f9274cf) requires every
clock-to-output arc and clock tree path of each level to be faster at FF
than at TT and at TT than at SS. Its finding: all 831 arcs of the tile and
6,435 of the top are, with FF at 0.538 and 0.540 of SS and TT at 0.706 and
0.707. A tile FF view written with SS and FF loaded in one session came out
equal to the one written alone, so the router no longer shows that trap,
and the flow keeps one corner a session all the same.

Before and after
~~~~~~~~~~~~~~~~

========================================  ====================  ==================
figure                                    d30507a               fe32344
========================================  ====================  ==================
top model pins with no arc, per corner    4 (``scan_clk``)      0
scan ports timed through the models       none                  184 of 184, every
                                                                item within 10 ps
files in the hand-off                     36                    37
``make check-handoff``                    FAIL (Liberty at SS,  PASS
                                          TT and FF)
========================================  ====================  ==================

``make check-handoff`` at fe32344, with a clean tree, took 79 s together
with ``make handoff`` (the views already written) and printed:

.. code-block:: text

   check_manifest: PASS, 37 files, commit fe32344b50a7c02960eeac49b2f5a8b9bb3a14b6 (fe32344)
   check_lef rename_tile: PASS, 4 items
   check_lef rename_top: PASS, 4 items
   check_liberty SS: PASS, 6 items
   check_liberty FF: PASS, 6 items
   check_liberty TT: PASS, 6 items
   check_corners: PASS, 4 items
   check_sdc rename_tile_func_SS: PASS, 7 items
   ...
   check_sdc rename_top_capture_TT: PASS, 8 items
   check_shift_view flat SS: PASS, 1 items
   check_shift_view SS: PASS, 21 items
   check_shift_view flat FF: PASS, 1 items
   check_shift_view FF: PASS, 21 items
   check_shift_view flat TT: PASS, 1 items
   check_shift_view TT: PASS, 21 items
   check_gds rename_tile: PASS
   check_gds rename_top: PASS
   check-handoff: PASS

Failures on damaged files
~~~~~~~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail on a damaged copy in a scratch folder that
linked every other file of the hand-off, with exit 1 each time:

* the top's SS model without the two arcs of ``scan_clk[2]``:
  ``FAIL rename_top SS arcs 1 pins in no arc {scan_clk[2]}``, and
  ``FAIL SS scan_clk[2] latency view 0.0 to 0.0 ps, flat 653.1 to 744.0 ps``
  with the four slack items of phase 2,
* the top's SS model with the arcs of ``scan_clk[1]`` 30 ps late:
  ``FAIL SS scan_clk[1] latency ... 35.0 ps apart`` and the four slack items
  of phase 1 (view less credited flat up to -35.0 ps),
* the top's SS model with the hold of ``scan_in[25]`` 20 ps higher:
  ``FAIL SS scan_in phase 1 hold ... view less credited flat -21.0 to -0.1 ps``,
* ``chip_shift.sdc`` with tile 1's chains on phase 0:
  ``FAIL SS scan port clocks 184 ports, 40 on another clock in the view``
  and the four slack items of phase 1,
* ``chip_shift.sdc`` missing: ``cannot read .../chip_shift.sdc``,
* the tile's SS model handed off as FF:
  ``FAIL rename_tile corner order 831 of 831 not faster at FF than TT and at TT than SS``,
* the top's TT model with one arc of ``scan_clk[3]`` 1.5 times slower:
  ``FAIL rename_top corner order 1 of 6435 ... ['scan_clk[3] 385.38/759/714.71']``.

Not checked
~~~~~~~~~~~

* The chip check times the scan ports in shift only. The models' functional
  arcs are checked for presence and corner order, not against flat timing.
* ``chip_shift.sdc`` repeats the chain-to-phase table of the top's own
  constraints. The check finds a port on another clock, but both files must
  change together when the chains change.
* The flat side reads the top's resolved shift SDC, with its drivers, and
  the chip side the same drivers from ``chip_shift.sdc``. A chip with other
  drivers or loads was not timed.
* The resolved SDC files still name internal registers and the divider's
  phase buffers. The integration notes say that they serve the netlist with
  its SPEF alone.

Route-12e
---------

``make handoff`` and ``make check-handoff`` on route-12e (commit f70e162),
where only the top's ECO stage changed, pass in full (``check-handoff:
PASS``), the comparison of the top's models with flat timing less the
common-path credit included.

Release-1
---------

In release-1 (commit d5449ba, ``runs/release.rst``) the hand-off was
written from a clean checkout, and ``make handoff-reports`` then copied the
timing and IR reports into ``build/handoff/reports``. The manifest now
lists the files of subfolders too, so it holds 64 files: the 37 views of
route-12e and 27 reports. ``make check-handoff`` read the whole folder back
and passed (``check_manifest: PASS, 64 files, commit d5449ba5b488...``).
Given a folder with an unlisted report, the manifest check printed
``files not in the manifest: reports/ir/summary.rpt.new``, and given a
changed ``reports/ir/summary.rpt`` it printed ``reports/ir/summary.rpt:
FAILED`` and exited 1.
