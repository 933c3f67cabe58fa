Audit time of the top's constraints
===================================

The top's whole run on route-8 was stopped after its audits of the
constraints had run for 2 h 27 min, and a partial run in shift had audited
about 160 ports in 80 minutes on a loaded machine. We measured the audits
again, one mode at a time, on the route-10 layout rebuilt at commit 05ab3a3
(same DEF content after commit ed55f2f), with sign-off version 1.6d.

Method
------

Each run used a copy of ``signoff/rename_top.toml`` in the build folder that
keeps one ``[[mode]]`` and drops the entries that name only the other modes.
The copies are for measurement only: they fail ``sdc`` and ``constrained``
on the clocks and enables that the dropped modes define, which says nothing
about the real configuration.

::

  signoff run build/audit/rename_top_func.toml \
    --only sdc,constrained,exceptions,clocks -j 4 --out build/audit/func
  signoff run build/audit/rename_top_shift.toml \
    --only sdc,constrained,exceptions,clocks -j 4 --out build/audit/shift

A script sampled the load and the audit process's CPU time once a minute.
The audit is one single-threaded timer process at SS. The machine carried
other work of two threads or less while the timer ran at the three corners
(load 2.0). During most of both audits the load was 1.0, the audit alone;
the shift run overlapped short simulations and one layout of another build
(load up to 4) for part of its time.

Results
-------

=====  ==========  ===========  =============  =============  ==========
mode   whole run   audit        audit CPU      input ports    output
                   (wall)                      audited        ports
=====  ==========  ===========  =============  =============  ==========
func   2,685 s     09:56-10:30  about 2,040 s  1,723          1,909
shift  3,730 s     11:53-12:40  about 3,060 s  403            1,910
=====  ==========  ===========  =============  =============  ==========

Both runs ended, and every port was audited (the shift run checks setup on
fewer inputs, since its constraints hold the functional inputs at a fixed
budget). A mode's audit thus takes 34 to 51 minutes and its whole
constraint check about one hour, against the ten to fifteen hours a mode
that the partial run suggested. Input and output ports were not timed
apart, because the audit writes its table at the end in large blocks.

What drives the cost
--------------------

* The tile's Liberty views have no combinational arcs (907 setup, 898 hold
  and 828 clock-to-output arcs at SS), so no input's cone runs through a
  tile.
* The functional mode defines two clocks (``clk``, ``ring_clk``). The audit
  log repeats the timer's warning that the two have no common period more
  than a thousand times. The shift mode defines the four shift phases and
  their forwarded clocks.
* The effective SDC holds 3,028 output delays, 418 input delays and 3,446
  reference-pin options. No input gates or selects a clock ahead of a
  reference pin in these two modes, and the timer never stalled.

No design or constraint cause was found that makes the audits too slow for
a session, and none was changed. The earlier estimate came from an older
sign-off version on a loaded machine; which of the two made the difference
was not determined. The capture mode was not measured.

Decision
--------

``rename_top:sdc``, ``rename_top:constrained``, ``rename_top:exceptions`` and
``rename_top:clocks`` are not listed. The top's whole run stays the bar, and
at about an hour a mode for these checks it fits a session when it starts
early. It has not been made yet (row ``top-signoff-run``).

Whole run on route-12e
----------------------

The top's whole run on route-12e (commit f70e162, ``-j 6``,
``runs/signoff_excerpts.rst``) ran the four audits for all three modes
beside its other checks. They passed and ended 5,377 to 5,386 s into the
run, which itself took 5,798 s; the audits therefore need no entry in
``signoff/pending``, and the row ``top-signoff-run`` is dropped.
