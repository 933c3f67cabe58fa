Inputs of the sign-off targets (inputs-1, inputs-2)
===================================================

Each sign-off target of the Makefile (``make signoff`` for release 1.3,
``signoff-1.2``, ``signoff-1.1`` and ``signoff-1.0``) first builds what its
runs read and then starts the sign-off command on each configuration. Every
file that a configuration names has to exist by then: the design's RTL,
bench and model, the synthesis, DEF and GDS, each macro's views and report.

``make signoff`` names ``test-mode-sources`` and the synthesis of 1.3
(``build/test_mode/synth/rename_top.v``) as prerequisites, since the ECO stage
of 1.3 edits the routed top by hand and reads neither, while the top's
configuration names both.

The check
---------

``scripts/check_signoff_inputs.py`` (``make check-signoff-inputs``, run first
by ``make ci``) takes make targets. For each one it

1. dry-runs the target with every file out of date (``make -nB --debug=b``),
   which lists, in order, every file the target makes and the sign-off runs
   its recipe starts; the other members of a grouped target (``a b &:``) come
   from make's database (``make -pq``), since the dry run names only the
   member make reached first;
2. reads each run's configuration, its included limits and its design
   description, and takes every string there that reads as a path;
3. accepts a path that is committed (a glob must match a committed file), a
   file under ``build/`` made before that run starts, a file or glob under a
   folder whose copy stamp (``patched.txt``) is made before it, or a file
   under the ``--out`` folder of a run the same target started earlier (the
   tile's report, which the top reads).

Anything else fails the target, as do a dry run that exits non-zero, lists
no file or starts no sign-off run, and a configuration that cannot be read.
The dry run takes under a second.

What it does not cover: files that the sign-off command reads without a
configuration naming them; whether a copy stamp's recipe really writes every
file under its folder (the check assumes it); strings that name a path in
another form than its pattern (letters, digits, ``. * - / [ ]``); and
``make release``, which is a script and not a make target.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - inputs-1
     - Makefile of 82db44a with the check of 250c2f8
     - ``make signoff`` FAIL, 8 named files have no maker (below);
       ``signoff-1.2``, ``signoff-1.1`` and ``signoff-1.0`` PASS
   * - inputs-2
     - 250c2f8
     - PASS on all four targets

Output of inputs-1, on the Makefile in which ``make signoff`` did not name
the copies and synthesis of 1.3::

  FAIL signoff (signoff/rename_tile_vt.toml, signoff/rename_top_test_mode.toml): 8 named files have no maker
    signoff/rename_top_test_mode.toml (designs/rename_top_test_mode.json): nothing that make signoff runs before it makes build/test_mode/synth/rename_top.v
    signoff/rename_top_test_mode.toml (designs/rename_top_test_mode.json): nothing that make signoff runs before it makes build/test_mode/src/rtl/rename_pkg.sv
    signoff/rename_top_test_mode.toml (designs/rename_top_test_mode.json): nothing that make signoff runs before it makes build/test_mode/src/rtl/common/*.sv
    signoff/rename_top_test_mode.toml (designs/rename_top_test_mode.json): nothing that make signoff runs before it makes build/test_mode/src/rtl/tile/*.sv
    signoff/rename_top_test_mode.toml (designs/rename_top_test_mode.json): nothing that make signoff runs before it makes build/test_mode/src/rtl/top/*.sv
    signoff/rename_top_test_mode.toml (designs/rename_top_test_mode.json): nothing that make signoff runs before it makes build/test_mode/src/model/*.sv
    signoff/rename_top_test_mode.toml (designs/rename_top_test_mode.json): nothing that make signoff runs before it makes build/test_mode/src/tb/*.sv
    signoff/rename_top_test_mode.toml (designs/rename_top_test_mode.json): nothing that make signoff runs before it makes build/test_mode/src/model/*.sv

Output of inputs-2::

  PASS signoff (signoff/rename_tile_vt.toml, signoff/rename_top_test_mode.toml): every named file is committed or made first
  PASS signoff-1.2 (signoff/rename_tile_vt.toml, signoff/rename_top_vt.toml): every named file is committed or made first
  PASS signoff-1.1 (signoff/rename_tile.toml, signoff/rename_top_eco.toml): every named file is committed or made first
  PASS signoff-1.0 (signoff/rename_tile.toml, signoff/rename_top.toml): every named file is committed or made first

``make signoff`` on a clean clone
---------------------------------

Run signoff-clean-1 is ``make signoff`` on a clean clone of commit 250c2f8
with an empty build folder: every level, the ECOs, the recovery, the copies
and synthesis of 1.3 and the hand-off built from committed files, then the
tile's and the top's whole runs and the own checks and simulations of the
pair. It exited 0 after 210 min 49 s (3 h 31 min), beside the rehearsal
ci-6 for its first 51 minutes. The layouts are the same bytes as those
signed off before (tile DEF d02362c1d652, top DEF d15910cd9430, top GDS
e8e204b9148d), and the copies and synthesis of 1.3 were made before the
top's run. Neither run used ``--record``, so each one's ``record`` check
compared its figures with ``runs/signoff.csv`` and passed. Excerpts of its
log:

.. code-block:: text

   SIGNOFF PASS rename_tile_vt: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS rename_top_test_mode: 32 passed; not applicable: antenna, rebuilt
   own-checks: PASS
   SCAN PASS                  (routed tile, 10 chains, errors 0)
   SCAN PASS                  (routed top, 94 chains, errors 0)
   RESET PASS                 (55744 control output bits, errors 0)

.. list-table:: Figures of signoff-clean-1 (each run's ``report.json``)
   :header-rows: 1

   * - figure
     - tile (``rename_tile_vt``)
     - top (``rename_top_test_mode``)
   * - worst setup, hold
     - +29.202 ps, +8.087 ps
     - +17.952 ps, +4.415 ps
   * - power, leakage (TT)
     - 4.66 mW, 0.0196 mW
     - 44.01 mW, 0.0994 mW
   * - IR drop
     - 0.255%
     - 0.456%
   * - mutants caught (all, control)
     - 96.7%, 100%
     - 100%, 95%
   * - cells added, removed, moved; nets rerouted
     - 0, 0, 0 (3255 resized); 0
     - 6, 0, 0; 17
   * - hold buffer area, SLVT cells (own checks)
     - 1.31%, 2.45%
     - 3.03%, 5.33%
