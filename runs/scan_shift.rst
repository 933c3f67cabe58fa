Scan shift simulation
=====================

The scan shift simulation runs the layout netlist of each level with the
kit's cell models and no delays, and follows the shift protocol of the
interface. ``make scan-shift-tile`` and ``make scan-shift-top`` (rules in
``scripts/sim.mk``) write the netlist from a DEF with OpenROAD, trace every
chain from its ``scan_in`` port to its ``scan_out`` port
(``scripts/scan_shift/scan_netlist.tcl``), and run ``tb/scan_shift_tile_tb.sv``
or ``tb/scan_shift_tb.sv`` in the simulator. ``SCAN_TILE_DEF`` and
``SCAN_TOP_DEF`` choose the layouts. They default to ``6_final.def`` of each
level once it exists and to ``2_place.def`` before that. The top netlist
holds the tiles as instances of ``rename_tile``, so the top run reads the
tile netlist too. Results go to ``build/gatesim/LEVEL/STAGE``.

What is checked
---------------

The trace counts the scan flops of every chain and the inversions along it.
Each SDFH flop inverts, because the cell has only a QN output, so a chain of
odd length returns the complement of what went in. The lockup latch does not
invert. At the top, a tile chain is counted from the tile's own chain list,
with the buffers between the top pins and the tile.

The testbench loads every chain with its own pseudo-random bits and checks
that each bit comes out after exactly the chain's length, with the chain's
parity. It then captures, unloads while loading again, captures a second
time with every functional input inverted, and unloads again. In a capture,
``scan_en`` falls with ``clk`` and ``ring_clk`` low, ``clk`` pulses once,
``ring_clk`` pulses once, and ``scan_en`` rises again with both low. Every
captured bit must come out known (not X or Z). Where the capture of a flop
follows from the loaded state or the ports alone, it must also equal the
prediction. That is the case when its D input comes through buffers and
inverters from a port, a tie cell or a scan flop behind the same clock mux,
and no clock gate drives its clock. The functional outputs must be known
after the first load.

At the tile, the testbench drives ``shift_clk`` with a 5 ns period. At the
top, ``test_clk`` runs at 1.25 ns throughout, ``scan_run`` starts the
divider, and each chain is driven and sampled on the edges of its own
``scan_clk`` phase. ``scan_run`` falls after the last pulse of phase 0, and
``scan_en`` falls only after all four phases have been low for four
``test_clk`` cycles. Every phase must give as many pulses as phase 0 (R14),
every chain must shift on the phase that the interface gives it, and no
``scan_clk`` may pulse while ``scan_en`` is low.

Two checks watch the clock muxes (R7 and R17). The testbench requires
``clk`` and ``ring_clk`` to be low at every change of ``scan_en``, and
``tb/scan_clock_watch.sv``, bound onto the outputs of both clock muxes of
every level instance (two at the tile, eighteen at the top), fails when a mux
output is high at a ``scan_en`` change or moves within 5 ns of one.

Results
-------

Both levels pass on the placed and on the routed layouts. The checksum is
the start of the DEF's sha256 as the rule's stamp (``inputs.sha``) records
it, since the layouts were rebuilt while these runs were made. The chain
lists are the same for all four DEFs.

.. code-block:: text

   scan_netlist: rename_top, 92 chains, 51742 flops, 1 lockup latches
   scan_netlist: 520 capture values known (368 in the tiles), 6512 flops of this level behind clock gates
   gatesim: top scan shift on build/rename_top/2_place.def with tiles from build/rename_tile/2_place.def
   shift checks 71094, captured bits checked 103484, of them predicted 1040, errors 0
   protocol faults 0
   SCAN PASS

.. list-table::
   :header-rows: 1

   * - layout
     - DEF checksum (sha256)
     - chains
     - flops
     - lockup latches
     - shift checks
     - captured bits
     - predicted bits
     - errors
     - simulation
   * - tile ``2_place.def``
     - ede1fd44b8a7
     - 10
     - 5,336
     - 1
     - 1,932
     - 10,672
     - 818
     - 0
     - 2.8 s
   * - top ``2_place.def``, tiles from ``2_place.def``
     - 3e22f45baae1
     - 92
     - 51,742
     - 1
     - 71,094
     - 103,484
     - 1,040
     - 0
     - 10.8 s
   * - tile ``5_route.def``
     - d1d659c7ec0a
     - 10
     - 5,336
     - 1
     - 1,932
     - 10,672
     - 818
     - 0
     - 2.8 s
   * - top ``5_route.def``, tiles from ``5_route.def``
     - 9fbb747c73cf
     - 92
     - 51,742
     - 1
     - 71,094
     - 103,484
     - 1,040
     - 0
     - 10.8 s
   * - tile ``6_final.def`` (run route-8)
     - 9cc72418f266
     - 10
     - 5,336
     - 1
     - 1,932
     - 10,672
     - 818
     - 0
     - not timed
   * - top ``6_final.def`` (run route-8), tiles from ``6_final.def``
     - 851e95b73dd1
     - 92
     - 51,742
     - 1
     - 71,094
     - 103,484
     - 1,040
     - 0
     - not timed

The tile's chains hold 533 or 534 flops, and the lockup latch sits on chain
9, where the chain passes from the ``clk`` domain to the ``ring_clk`` domain.
The top's own chains 0 to 11 hold 754 or 755 flops on phase 0, with the
lockup latch on chain 11, and chains 12 to 91 are the tile chains on phases
``k mod 4``. Captured bits are counted over both captures. Writing the
netlist and tracing the chains takes about 20 s for the tile and 60 s for
the top, and the simulator used about two cores and 0.9 GB for the top.

Failure on bad input
--------------------

Each check was seen to fail once. The runs below used the placed tile DEF
with checksum ``6e00439408a9``, the one before the current, and the placed
top DEF above. Each command is ``make -f Makefile -f scripts/sim.mk`` with
the target and variables shown, and each exited with status 2.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target and variables
     - outcome
   * - ``scan-shift-tile``, ``SCAN_CHAIN_LIST`` with chain 3 at 535 flops
       instead of 534
     - 106 errors, the first ``chain 3: scan_out is 1 after 536 edges, not
       the bit shifted in 535 edges before``
   * - ``scan-shift-top``, ``SCAN_CHAIN_LIST`` with chain 45 at 533 flops
       instead of 534
     - 415 errors, the first ``chain 45: scan_out is x after 533 edges, not
       the bit shifted in 533 edges before``
   * - ``scan-shift-tile``, ``SCAN_SHIFT_ARGS=+break_protocol``, which
       leaves ``ring_clk`` high when ``scan_en`` rises
     - 10 protocol faults, among them ``clk 0 and ring_clk 1 at a scan_en
       change`` and ``clock mux output 00 moved 0.000 ns after the scan_en
       change``
   * - ``scan-shift-top``, ``SCAN_SHIFT_ARGS=+break_protocol``
     - 58 protocol faults, from the testbench and from the watches of the
       top and of all eight tiles
   * - ``scan-shift-tile``, ``SCAN_CHAIN_LIST=/dev/null``
     - ``chain 0 is missing from /dev/null``
   * - ``scan-shift-top``, ``GATESIM_TIMEOUT=3``
     - ``gatesim: time-out after 3 s``
   * - ``scan-shift-tile``, ``SCAN_TILE_DEF`` naming a missing file
     - ``gatesim: cannot read build/rename_tile/9_missing.def``

A tile capture map with the parity of its 26 flop-to-flop entries inverted,
run straight in the simulator, gave 52 capture errors (26 in each capture),
so the predictions are really compared.

Not checked
-----------

The simulation has no delays, so it shows neither hold nor setup margins nor
glitches from unequal paths into the muxes. Those belong to timing sign-off.
A hold race in the clock trees would show here as a bit shifted twice, and
none was seen on the routed netlists with their clock trees.

Only a small part of the capture is predicted: 409 of 5,336 flops in the
tile and 520 of 51,742 at the top. The other flops have logic in front of D
(3,184 in the tile and 6,512 in the top are also behind clock gates, whose
enables come from that logic), and their captured bits are only checked to
be known. A tile flop fed through a tile port from a top flop is not
predicted at the top, because its clock comes through another mux, and nor
is a flop fed from the other clock domain.

The capture pulses ``clk`` and ``ring_clk`` one after the other, so the
simulation does not show what a capture with both clocks rising together
would do. The top's reset synchronizers and the divider are not on the
chains and are not observed directly.

Route-10
--------

``make scan-shift-top`` on the top of run route-10 (new power grid, forwarded
scan clocks delayed in the clock tree stage), with the tiles of route-8,
passed:

.. code-block:: text

   scan_netlist: rename_top, 92 chains, 51742 flops, 1 lockup latches
   shift checks 71094, captured bits checked 103484, of them predicted 1040, errors 0
   protocol faults 0
   SCAN PASS

The tile's netlist is the one of route-8, so its own run was not repeated.

Route-11
--------

``make gatesim`` on run route-11 (commit 6a278dc), the first layout at 16
checkpoints by group with 14 top chains, passed at both levels, and the
four-state reset simulation passed too:

.. code-block:: text

   scan_netlist: rename_tile, 10 chains, 7709 flops, 1 lockup latches
   shift checks 1923, captured bits checked 15418, of them predicted 662, errors 0
   protocol faults 0
   SCAN PASS
   scan_netlist: rename_top, 94 chains, 72467 flops, 1 lockup latches
   shift checks 18633, captured bits checked 144934, of them predicted 1110, errors 0
   protocol faults 0
   SCAN PASS
   control output bits checked 55744, errors 0
   RESET PASS

The top's count leaves out 10 flops that are on no chain: the shift
divider's and the reset synchronizers'.


Route-12e
---------

``make gatesim`` on route-12e (commit f70e162), where only the top's ECO
stage changed, gave the same counts as above: the tile's and the top's scan
shift simulations print ``SCAN PASS`` with 0 errors and 0 protocol faults
(94 chains, 72,467 flops at the top), and the reset simulation prints
``RESET PASS`` with 55,744 control output bits checked and no error.
