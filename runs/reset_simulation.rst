Reset simulation
================

``make reset-sim`` (rule in ``scripts/sim.mk``) runs ``tb/reset_tb.sv`` on
the RTL of ``rename_top``, with the files that ``designs/rename_top.json``
lists, in the simulator's four-state mode, so every register starts unknown.
``clk`` (0.952 ns), ``ring_clk`` (10 ns) and ``test_clk`` (1.25 ns) run from
the start. ``rst_n`` and ``ring_rst_n`` are unknown for two ``clk`` cycles,
low for four ``ring_clk`` cycles and then released together between clock
edges. ``test_mode``, ``scan_en`` and ``scan_run`` stay low, and every other
input idles at 0.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - when
     - check
   * - last ``clk`` cycle of the reset
     - ``dec_ready``, ``disp_op_valid``, ``disp_cpy_valid``,
       ``ring_out_start`` and ``ring_out_data`` are 0
   * - every falling ``clk`` edge from the release to the end of the run
     - no bit of ``dec_ready``, ``disp_op_valid``, ``disp_op_dst_valid``,
       ``disp_op_ckpt_valid``, ``disp_cpy_valid``, ``disp_cpy_recv``,
       ``ring_out_start``, ``ring_out_data``, ``scan_clk`` or ``scan_out`` is
       X or Z
   * - after the release
     - ``dec_ready`` stays low for at least two cycles and is high within 16
   * - every ``ring_clk`` edge of 20 idle cycles
     - no dispatch valid, no ring start, every ``scan_clk`` low

``ring_out_data`` is checked with the control outputs because the ring reset
clears it. The data outputs (tags, slots, bitmaps and checkpoint IDs) are
only counted, since the interface asks nothing of them while no valid bit is
set.

Results
-------

The run passes in under a second.

.. code-block:: text

   dec_ready rose 4 cycles after the reset ended
   data outputs still unknown after reset: 0 bits (not checked)
   control output bits checked 55328, errors 0
   RESET PASS

With ``RESET_SIM_ARGS=+check_from_start`` the same checks start at time 0,
before either reset has acted. The run then fails with 283 errors and exit
status 2 from make, the first being ``dec_ready[0] is x at 0.952 ns``, which
shows that the outputs do start unknown and that an unknown output fails the
rule.

Not checked
-----------

The RTL is simulated, not a netlist. Four-state RTL is optimistic about X
(an ``if`` on an unknown condition takes its ``else`` branch), so a register
without reset that only steers a control output through such a condition
could look known here. The sign-off check that runs the bench on the
netlists from random and all-ones starts is the one that would find it. Only one order of release is run, with
both resets together, and resets in traffic are left to the bench
(``+test=reset_core`` and ``+test=reset_ring``).
