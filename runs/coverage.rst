Code coverage
=============

The sign-off command's coverage check runs every run of the bench on the RTL
with line and branch coverage, and asks for 90% of the lines and 90% of the
branches of each configuration. Every instance of a module counts as the
module, so the eight tiles and nine ring nodes are one each. The tile's
configuration takes the same top-level bench and reads its coverage at
``dut.u_tile_0``. The check does not count five points in constant functions
or in code that constants switch off.

Each level was run on its own, from the project's root::

   signoff run signoff/rename_top.toml --only coverage -j 4 --out build/coverage/top
   signoff run signoff/rename_tile.toml --only coverage -j 4 --out build/coverage/tile

The runs before the change wrote to ``build/coverage/top_before`` and
``build/coverage/tile_before``, and each run lists what it missed in
``coverage/uncovered.txt`` under its folder.

Results
-------

"Before" is the bench of commit 32375f0 (ten runs), "after" the bench with
the tests described in ``runs/bench.rst`` (eleven runs). The RTL is the same
in both.

=====  ========  ======================  ======================
level  figure    before                  after
=====  ========  ======================  ======================
top    lines     99.818 % (1096 / 1098)  100 % (1098 / 1098)
top    branches  99.659 % (292 / 293)    100 % (293 / 293)
tile   lines     99.605 % (504 / 506)    100 % (506 / 506)
tile   branches  99.286 % (139 / 140)    100 % (140 / 140)
=====  ========  ======================  ======================

Both levels already passed before. The one place they missed was the same,
in the ring node:

.. code-block:: text

   rtl/common/rn_ring_node.sv:127	rn_ring_node	elsif	end else if (frame_waiting && result_closes) begin

This branch closes an access whose frame passes its result byte (byte 6 of a
read, byte 10 of a write) before the core domain has answered. With ``clk``
running the handshake takes about three ring cycles and always ends first.
The ring run now stops ``clk`` and sends a read to every node, which comes
back without the done bit through this branch, and a second read that finds
the node busy.

Exclusions
----------

There are none, and neither configuration has a ``[[coverage.exclude]]``
table, since every counted line and branch is reached.

The coverage build's conversion to C++ took 315 s before and 177 to 256 s
in the runs after, since the bench's own generated C++ shrank (see "Bench
time and build size" in ``runs/bench.rst``). The machine was shared, so
these times are only a guide.

Checkpoints by group
--------------------

With the RTL at 16 checkpoints (409dd72) and the bench of twelve runs, the
coverage check passes at both levels with 100% of lines and branches: in the
rehearsal of ``.ci/run`` on commit 9a76a7c, and in the tile's whole run on
route-12 (``runs/signoff_excerpts.rst``).
