Functional ECO of release 1.1 (eco-1)
=====================================

Release 1.1 changes one thing at the top's pins: ``dec_ready`` no longer
falls in the cycle after a restore that names no live branch. The RTL
change is ``eco/rtl.patch`` and touches RN0 alone (``rn_top_input``). The
next state of ``dec_ready`` loses its term for a presented restore. In a
live restore's first cycle, ``group_valid`` and ``skid_valid`` keep a group
transferred in that cycle, where 1.0 cleared them. The group register's data
multiplexers, load enable and select are unchanged, because a transfer in
that cycle goes where a transfer always goes: into the group register when
RN0 moves on, and into the skid when it does not.

The ECO stage (``flow/pnr/top_eco.tcl``, ``make eco``) starts from the
routed 1.0 top as make rebuilds it (``build/rename_top/6_final.odb``, DEF
a4775b32ab1d). It finds the three registers by name, walks their next-state
gates back through buffers, checks that each gate has the function it
expects, and edits only those gates. The patched RTL is synthesized as well
(``build/eco/synth/rename_top.v``), and the equivalence checks prove the
edited netlist against it, register by register. No fan-in cone is copied
from that netlist, since its gates and nets have other names and its cut of
RN2 would come with them.

Edits
-----

Run eco-1 on commit cea70b4 made these changes, as ``eco_changes.txt``
lists them.

.. list-table::
   :header-rows: 1

   * - cell
     - change
     - function
   * - ``_73147_`` (OR3x1)
     - removed
     - ~(rst_n & ~restore) | restore_valid | hold, the stop terms of ``dec_ready``
   * - ``load_slew20722``, ``rebuffer49``
     - removed
     - carried ``restore_valid`` to ``_73147_`` alone
   * - ``eco_ready_stops_or``
     - added, OR2x2
     - the same stop terms without ``restore_valid``
   * - ``eco_restore_transfer_and``
     - added, AND3x1
     - restore_live & rst_n & transfer
   * - ``eco_group_space_inv``
     - added, INVx1
     - group_space, from the 1.0 net "RN0 full"
   * - ``eco_group_valid_next_ao``
     - added, AO21x1
     - 1.0 next state of ``group_valid``, or a live restore with a transfer and group space
   * - ``eco_skid_keep_ao``
     - added, AO22x1
     - rst_n & transfer | rst_n & ~restore & skid_valid, into the skid's 1.0 AND3 in place of its next-state term
   * - ``eco_transfer_delay41100``
     - added, HB1xp67
     - delay cell on the transfer taps

Each new gate takes its inputs from the copy of ``restore_live`` and
``rst_n`` whose buffer lies nearest, so that no long wire joins the 1.0
nets. ``transfer`` comes straight from the gate after ``dec_valid``, ahead
of the input's hold buffers. In a first version the two new loads on that
net cost the decode input path 16 ps at SS (slack -9.9 ps) and the taps
had 5.4 ps of hold at FF after routing. A delay cell placed at the transfer
gate now drives both taps. The stage adds delay cells until the taps have
20 ps of hold at placement, and it stops with an error when the routed top
has less setup or hold margin than the 1.0 top, as it did on that first
version (worst setup +6.00 ps before and -9.86 ps after).

The skid's next state is rst_n & RN0 full & (transfer | skid_valid &
~restore). The 1.0 AND3 already takes RN0 full and skid_valid | transfer,
so its third input becomes the AO22 above. Each register's next state is
exactly that of the patched RTL in every state, not only in reachable
ones, so the equivalence check needs no invariant such as "no transfer
while the skid is full".

Sixteen nets were routed again by the stage: the edited nets, the taps of
``restore_live``, ``rst_n`` and ``transfer``, and the nets of the three
registers' D pins. The router moved seven neighbouring nets as well, so the
sign-off ``frozen`` check counts 23.

Timing
------

In-flow timing of the stage, SS and FF with extracted wires, worst path of
the clock group ``clk`` from each input group (``6_final.log`` of eco-1).
Placed figures are taken with placement estimates of every wire and are
lower for paths that did not change.

===============  =====  ====  ===========  ======  ======  ===================================
inputs           delay  at    1.0 routed   placed  routed  endpoint (routed)
===============  =====  ====  ===========  ======  ======  ===================================
``restore_*``    setup  SS    +6.0         -6.8    +6.0    ``u_checkpoints.restore_kept[1]``
``restore_*``    hold   SS    +67.0        +77.9   +67.0   ``u_checkpoints.restore_kept[3]``
``restore_*``    setup  FF    +175.6       +162.0  +175.6  ``u_checkpoints.restore_kept[1]``
``restore_*``    hold   FF    +40.9        +40.7   +43.3   ``restore_checkpoint[2]``
``dec_*``        setup  SS    +7.6         +1.4    +6.4    ``u_input.group_src2[24]``
``dec_*``        hold   SS    +52.6        +59.9   +52.5   ``u_input.skid_dst[8]``
``dec_*``        setup  FF    +232.5       +227.1  +231.8  ``u_input.group_src2[36]``
``dec_*``        hold   FF    +25.0        +29.2   +25.0   ``u_input.group_cluster[15]``
===============  =====  ====  ===========  ======  ======  ===================================

The worst restore path (``restore_id`` to ``restore_kept``) is the same
path as in 1.0 and reads the same. The worst decode path, ``dec_valid``
through ``transfer`` and the group register's load to ``group_src2[24]``,
lost 1.2 ps to the delay cell's load on ``transfer``. The whole top's worst
setup and hold slacks in the flow are +6.00 ps and +5.49 ps before and
after the patch, and the SLVT share is 24.12% of cells in both.

The three edited registers, slack at their D pins in the clock group
``clk`` (extracted, in the flow):

====================  =============  ============  =============  ============
register              setup SS, 1.0  setup SS      hold FF, 1.0   hold FF
====================  =============  ============  =============  ============
``dec_ready``         +39.9          +98.9         +40.9          +48.6
``group_valid``       +100.5         +52.5         +60.2          +63.4
``skid_valid``        +65.3          +33.1         +60.1          +60.6
====================  =============  ============  =============  ============

Rebuilt from an empty build folder
----------------------------------

Run eco-2 rebuilt both levels and the ECO from an empty build folder with
``make eco-sources eco`` on commit 50bdcbe (the working tree differed only
in the bench lists of ``designs/rename_top_eco.json``, which the layout does
not read), in 6 min 36 s. The tile's DEF and GDS (sha256 2f45293f3c53 and
df9fcf114fc2) and the 1.0 top's DEF (a4775b32ab1d) came out as in release
1.0, and the ECO stage made the same change list and the same in-flow
figures as eco-1: 71,954 cells, 10,176.2 um2, hold buffers 3.04% of the
area, SLVT 24.12% of cells, worst setup +6.00 ps and hold +5.49 ps before
and after. The ECO's DEF is 23cd512cbfac (GDS 2cfe78809b19, routed
netlist 2e770ff5a5e5, patched synthesis fc77aa9cd856). The CI rehearsal
ci-2 on a clean clone of commit a6eea5d built the same four files.

Checks of the patched top
-------------------------

On the layout of eco-2, at commit 33458e6:

* ``make equivalence-eco``: the patched synthesis is equivalent to the
  patched RTL, and the ECO's routed netlist to the patched synthesis (both
  proofs equivalent, registers free, scan_en held at 0).
* ``make check-route-eco``: every item passes in func, shift and capture.
  Worst setup +7.8 ps at SS (func and capture) and hold +5.5 ps at FF, as
  for the 1.0 top; no unrouted net, no router violation, 14 chains ending
  on their stitched flops.
* ``make own-checks-eco own-scan-clocks-eco`` (run own-eco-1, in
  ``build/own_eco``): every item passes. Flat timing with the tile: setup
  +8.1 ps (func and capture SS) and hold +5.5 ps (FF), as in 1.0; skew over
  the block 50.3 ps (func SS, ``clk``); SLVT 24.12% of cells (17,358 of
  71,954, limit 25%); hold buffers 3.04% of the area (4,622 buffers, 308.8
  of 10,176.2 um2); shift IR drop 1.346% on VDD and 1.364% on VSS (limit
  1.8%); scan ports timed at their ``scan_clk`` pins, worst hold +41.6 ps
  at FF (``scan_in[5]``) and +100.3 ps at SS (``scan_in[9]``), as in 1.0.
* ``make gatesim-eco``: the scan shift simulation passes through every
  chain of the patched top and of the tile (``SCAN PASS`` twice), and the
  four-state reset simulation of the patched RTL passes (``RESET PASS``,
  55,744 control output bits checked, no error).

The SLVT share and the hold margin of 1.0 are kept: the ECO added only RVT
cells, and no hold buffer was removed.
