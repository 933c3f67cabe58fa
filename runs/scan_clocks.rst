Scan ports against the forwarded shift clocks
=============================================

The tester sees each shift phase on ``scan_clk[p]``, so the top's constraints
now time ``scan_in`` and ``scan_out`` of every chain against the generated
clock ``scan_clk_p`` at that output pin, with 0 to 2 ns on both (commit
3592f96). Before, they counted from the mean register arrival of phase 0,
and from the ideal edge of phases 1 to 3, which have no register in the top.
Every other mode is as it was.

Cause
-----

We first timed the route-8 top under the new constraints (run scanclk-0),
one corner a session on the tile's views and flat with both netlists
(``make own-scan-clocks``). The routed-level check failed in shift:

.. code-block:: text

   check_route shift/hold/SS                pass  worst slack 19.1 ps
   check_route shift/hold/FF                FAIL  worst slack -14.2 ps
   worst views FF scan_in phase 0: setup 2699.0 ps (scan_in[20]), hold -14.2 ps (scan_in[8])

The tree builder had put each ``scan_clk`` output buffer on a leaf of its
phase's tree and balanced it against the tiles' clock pins. The registers
behind those pins come later by the tile's own tree (315 ps at SS, 170 ps
at FF), so every pin left the block well ahead of its registers:

.. code-block:: text

   latency flat shift_clk_1 scan_clk[1]: early 375.6, late 435.0 ps
   latency flat shift_clk_1 u_tile_1: 5336 registers, middle 673.0 to 693.4, mean 682.2 ps, ..., pin minus mean -276.9
   latency flat shift_clk_0 scan_clk[0]: early 567.0, late 649.2 ps
   latency flat shift_clk_0 top: 9058 registers, middle 723.5 to 787.7, mean 764.3 ps, ..., pin minus mean -156.2

A scan input launched at an early pin reaches its flop too soon for hold.
The tiles' scan inputs still passed, because route-8 had padded them for the
old reference at the ideal edge. The top's own chains had only been padded
against the mean register arrival, so they lost 156 ps of hold at SS and
88 ps at FF, where 9 of the 12 missed by 0.4 to 14.2 ps.

Fix
---

The clock tree stage now delays each forwarded clock by hand (commit
e563a2c). After the tree and the second reading of the constraints, it puts
BUFx4 buffers ahead of the ``scan_clk`` port buffer, one at a time, until the
pin's latency at SS reaches the middle of its phase's register window, the
tiles' trees included, and marks them dont_touch. Hold repair then sees the
true requirement on every scan port. No budget changed and no exception was
added.

.. code-block:: text

   balance_forwarded_clock: scan_clk[0] at SS, registers 664.4 to 812.7 ps, port 581.0 ps before, 743.9 after 5 buffers
   balance_forwarded_clock: scan_clk[1] at SS, registers 608.3 to 719.2 ps, port 393.0 ps before, 651.6 after 8 buffers
   balance_forwarded_clock: scan_clk[2] at SS, registers 629.8 to 736.9 ps, port 420.7 ps before, 679.0 after 8 buffers
   balance_forwarded_clock: scan_clk[3] at SS, registers 714.2 to 829.0 ps, port 500.2 ps before, 756.2 after 8 buffers

The top was then built again with ``make top`` (run scanclk-1). Synthesis,
the floorplan and placement came out bit for bit as in route-8, and the
stages from the clock tree on ran again. All 29 buffers are in the final
netlist.

Before and after
----------------

Latency figures are the middle of early and late from the phase's ideal
edge, "pin minus registers" the range over the top's registers and each
tile of the phase. Slack is the worst over the scan ports of all phases, on
the tile's views (flat timing agrees within 4 ps).

===================================  =======================  =======================
figure                               scanclk-0 (route-8)      scanclk-1
===================================  =======================  =======================
pin minus registers, phase 0, SS     -156 to -135 ps          +9 to +27 ps
pin minus registers, phases 1-3, SS  -277 to -259 ps          -7 to +12 ps
pin minus registers, phase 0, FF     -88 to -79 ps            -4 to +6 ps
pin minus registers, phases 1-3, FF  -151 to -133 ps          -12 to +0 ps
scan_in hold, SS                     19.1 ps (scan_in[5])     109.2 ps (scan_in[3])
scan_in hold, FF                     -14.2 ps (scan_in[8])    36.3 ps (scan_in[3])
scan_out hold, SS                    329.8 ps (scan_out[7])   143.8 ps (scan_out[7])
scan_out hold, FF                    167.2 ps (scan_out[7])   72.1 ps (scan_out[7])
scan port setup, SS                  1,801 ps (scan_out[83])  1,948 ps (scan_out[89])
scan port setup, FF                  2,392 ps (scan_out[83])  2,466 ps (scan_out[19])
routed-level check, shift hold FF    -14.2 ps, fail           +5.4 ps, pass
top cells (taps and fillers out)     74,533                   73,697
hold buffers, share of cell area     2.98%                    2.25%
SLVT share                           18.4%                    18.7%
spine overflow M4 / M6 (tracks)      118 / 39                 133 / 33
router violations                    0                        0
===================================  =======================  =======================

Hold repair added 75 um2 less to the top than in route-8 (224 against
299 um2). Of that, 28 um2 (344 hold cells) sat on the paths into the tiles'
scan inputs in route-8, where none are now. The rest differs between the
two runs of the later stages (on 4 threads here and on 8 in route-8), which
were not compared further.

Checks run on scanclk-1
-----------------------

* ``make check-route``: every mode of both levels passes. The top's worst
  hold is 5.4 ps at FF and its worst setup 25.7 ps at SS (func), 87.7 ps at
  SS in shift.
* ``make own-flat-timing``: func, shift and capture pass at SS and FF, with
  worst setup 16.2 ps and worst hold 5.4 ps.
* ``make own-scan-clocks``: the figures above, views and flat at SS and FF.
* ``make build/rename_top/6_final.equiv``: the synthesized netlist is equal
  to the RTL and the final netlist to the synthesized one.
* ``make scan-shift-top``: every chain shifts end to end through capture on
  the final netlists (71,094 shift checks, no error).
* ``signoff run signoff/rename_top.toml --only timing -j 4``: parasitics,
  electrical, slack (63 items) and corners pass. Its shift sessions give
  the scan ports a few ps less hold than the router's timer at FF:

  ======  ======================  ======================  ==============
  corner  scan_in hold            scan_out hold           setup, worst
  ======  ======================  ======================  ==============
  SS      104.1 ps (scan_in[3])   142.2 ps (scan_out[7])  1,965 ps
  TT      59.4 ps (scan_in[3])    97.2 ps (scan_out[7])   2,295 ps
  FF      30.4 ps (scan_in[3])    72.3 ps (scan_out[7])   2,468 ps
  ======  ======================  ======================  ==============

Not run
-------

The tile was not rebuilt, and its route-8 views were used. The top's
hand-off views and the pictures in ``doc/images`` were not made again, and
of the sign-off command's checks only timing was run on the new top.

Route-11
--------

``make own-scan-clocks`` on route-11 (14 top chains) gives every scan port
its 0 to 2 ns budget against its forwarded ``scan_clk`` pin, with the
tile's views and flat alike. The report first grouped the ports by the old
chain table of 12 top chains, and now takes 14.

.. code-block:: text

   worst flat SS scan_in phase 0: setup 2152.8 ps (scan_in[17]), hold 92.0 ps (scan_in[3])
   worst flat SS scan_out phase 0: setup 1922.3 ps (scan_out[21]), hold 179.8 ps (scan_out[5])
   worst flat FF scan_in phase 0: setup 2588.5 ps (scan_in[17]), hold 38.1 ps (scan_in[3])
   worst flat FF scan_out phase 0: setup 2441.2 ps (scan_out[21]), hold 89.3 ps (scan_out[6])
   worst flat FF scan_in phase 3: setup 2564.9 ps (scan_in[90]), hold 111.1 ps (scan_in[49])

The least hold margin is 38.1 ps at FF on a top chain, against 30.4 ps in
scanclk-1.

Route-12e
---------

``make own-scan-clocks`` on route-12e (commit f70e162), where only the
top's ECO stage changed, at FF:

.. code-block:: text

   worst flat FF scan_in phase 0: setup 2590.7 ps (scan_in[14]), hold 41.6 ps (scan_in[5])
   worst flat FF scan_out phase 0: setup 2514.1 ps (scan_out[21]), hold 58.4 ps (scan_out[6])
   worst views FF scan_in phase 0: setup 2590.6 ps (scan_in[14]), hold 41.6 ps (scan_in[5])
   worst views FF scan_out phase 0: setup 2513.0 ps (scan_out[21]), hold 58.4 ps (scan_out[6])

The least hold margin of any scan port is 41.6 ps at FF, on a top chain.
