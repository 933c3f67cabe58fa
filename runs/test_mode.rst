Test mode on the register ring, release 1.3 (test-mode-1)
=========================================================

The register ring must carry the block's test mode, but no register of any
node held or reported one. After both resets a write of 0xFFFFFFF9 to node
0's ``CTRL`` kept no bit above ``[2]``, and node 0 answered every address
from 0x0b up with status 0x05 (no register). The specification's register
table had no such field, so the RTL had none.

Release 1.3 adds ``TEST`` at node 0, address 0x0b, read-only. Bit 0 reads
the level of ``test_mode``, 0 in func and 1 in capture. It holds no state,
so the mode stays with the ``test_mode`` and ``scan_en`` pins: every ring
register is a scan flop, and a mode held in one would change as its chain
shifts. A write completes and changes nothing, and the tile nodes keep
answering 0x0b with 0x05 (``doc/interface.rst``, "Registers"). No flop is
added, so no scan rule changes. The RTL change is
``eco/test_mode/rtl.patch``, applied after release 1.1's patches. The
bench's change, written from the interface, is ``eco/test_mode/bench.patch``.

ECO of the routed top
---------------------

The stage (``flow/pnr/top_test_mode_eco.tcl``, ``make test-mode``) starts
from the recovered top of 1.2 (``build/rename_top_vt/6_final.odb``, DEF
67b63ca2c5a6). Both registers of node 0's read result,
``held_read_data[0]`` and ``held_exists``, load through a mux cell. The
stage finds each mux from the register's D pin, takes as its hold side the
input group that carries the register's own output, and as its data input
the load-side pin whose source the other register's mux does not share.
The new term goes into that data input only, so it counts only when the
access loads. For 0x0b both data inputs were 0 before, so an OR with the
new term is the whole change.

.. list-table:: Cells added by run test-mode-1 (``eco_changes.txt``)
   :header-rows: 1

   * - cell
     - kind
     - function
   * - ``eco_test_upper_and``
     - AND4x1
     - address bits 7 to 4 low, from the address registers' inverted outputs
   * - ``eco_test_lower_nor``
     - NOR3x1
     - address bits 3, 1 and 0 high
   * - ``eco_test_select_and``
     - AND3x1
     - the address is 0x0b
   * - ``eco_test_read_term_nand``
     - NAND2x1
     - ~(0x0b & test_mode)
   * - ``eco_test_read_data_and``
     - AND2x2
     - the inverted data input of ``held_read_data[0]``'s OAI22 mux, with the term
   * - ``eco_test_exists_or``
     - OR2x2
     - the data input of ``held_exists``'s AO32 mux, or 0x0b

``test_mode`` is taken from the buffered copy whose driver lies nearest.
The stage rerouted 17 nets (the eight address outputs, the two data inputs,
the ``test_mode`` copy and the six new nets) and the router reported no
violation. From the stage's log, in the layout flow's merged mode:

=====================================  ==========  ==========
figure                                 1.2 top     1.3 top
=====================================  ==========  ==========
worst setup, SS                        6.14 ps     6.14 ps
worst hold, FF                         5.49 ps     5.49 ps
worst setup through the new cells      none        251.0 ps
worst hold through the new cells       none        46.3 ps
cells                                  71,954      71,960
hold buffers, share of cell area       3.04%       3.03%
SLVT share                             5.33%       5.33%
=====================================  ==========  ==========

A first trial of the script on the 1.1 top (same nets as 1.2) gave the
same edits and 17 rerouted nets. The synthesized copy of both patches
(``build/test_mode/synth``, 41,716 cells) is proved equal to the patched
RTL, and the ECO's routed netlist to that synthesis (``make
equivalence-test-mode``). The routed 1.2 top against the 1.3 synthesis was
not proved: the checker found no relation between the registers in 970 s
and ended with exit 2, as it must fail.

Bench
-----

The model answers node 0 at 0x0b with status 0x01 and the level of
``test_mode``, and the tiles with 0x05. The ring run follows the model at
0x0b and checks a missing address at 0x0c. The new run ``+test=test_mode``
(inside the sign-off run ``+test=ring,test_mode``, since sign-off allows
twelve runs) keeps random traffic going and reads ``TEST`` in func, after a
write in func, in capture, after a write in capture, back in func, after a
core reset taken in capture, and in func again, with ``ID``, ``CTRL`` and
``CAP`` of node 0 read around each step, 0x0b of every tile node and node 0
at 0x0c, 0x0d, 0x80 and 0xff. ``test_mode`` moves only while the ring is
idle.

.. list-table:: Bench runs of the change
   :header-rows: 1

   * - run
     - result
   * - both patches (``build/test_mode/src``), 13 runs
     - every run passes
   * - the bench patch alone on the 1.1 RTL (``build/test_mode/bench_only``)
     - fails, first at ``TEST in func: status 05, expected 01``
   * - fault ``test_not_decoded``
     - fails, 9 errors, first as above
   * - fault ``test_reads_zero``
     - fails, 3 errors, first at ``TEST in capture: read 0, expected 1``

What the test leaves out, and one miss found on the way:

* The first access after the core reset is refused (status 0x02) in every
  run, because the node sees the reset end through a synchronizer. The test
  allows one refusal, as the core reset run does, and the retry must read 1.
* Shift is not covered, since no access can be made there.
* ``+test=test_mode +seed=4`` fails at ``group transferred in cycle 6588
  with nothing ahead dispatched after 6 cycles``, about 380 cycles after the
  core reset. It fails the same way with ``test_mode`` never raised and on
  the RTL of 1.1, so it does not come from ``TEST``. Its cause, in the RTL
  or in the model's timing check, was not found. Seeds 1 to 40 of the
  ``random`` and ``reset_core`` runs and the other seeds of this run up to
  40 pass, and sign-off runs seed 1 only.

Sign-off
--------

The top's whole run signoff-tm-top-1 (commit d28e83c, ``--record``) ended in
SIGNOFF PASS with 31 checks, beside the tile's signoff-vt-tile-2 (SIGNOFF
PASS, 29 checks, the same figures as 1.2). ``frozen`` found no change of
ports, pins, pin order, outline, clock tree or placement, and the goals held
the patch at 6 cells added, none removed and 17 nets rerouted.

===============================  ===================  ===================
figure at sign-off               1.2 (vt-top-p1)      1.3 (tm-top-1)
===============================  ===================  ===================
worst setup, func SS             +17.952 ps           +17.952 ps
worst hold, shift FF             +4.417 ps            +4.415 ps
power on the workload, TT        44.01 mW             44.01 mW
leakage of the top, TT           0.0994 mW            0.0994 mW
workload IR drop, VDD and VSS    not run              0.456%, 0.413%
===============================  ===================  ===================

The worst hold path is ``held_read_data[16]`` to ``read_data[16]`` in the
ring node, beside the edits, in both releases. It lost 0.002 ps, and it
still holds. The cause, likely the coupling of the wires rerouted next to
it, was not traced. The own
checks (own-tm-1), the scan shift and reset simulations (gatesim-tm-1) and
CI on a clean clone (ci-4, which rebuilt the top's DEF d15910cd9430 and its
GDS bit for bit) pass. ``make release`` was not run on 1.3.
