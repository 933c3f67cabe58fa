These pictures are generated: ``make images`` scales them down from the
pictures that the layout flow draws of each placed and routed level, of
the top's global route and of the top's power grid. The run behind them is
named in the README's table of results and, for the grid, in the plan.

The drop maps are drawn by the IR checks and reports, each pixel showing
the worst drop under it against the level's share of the budget. The
``*_shift_drop.png`` maps come from ``make own-ir-shift`` and the
``*_func_drop.png`` maps, at the workload's power, from ``make reports-ir``,
whose run is named in ``runs/reports.rst``.

``rename_top_eco_routed.png`` and ``rename_top_eco_cells.png`` come from
``make images-eco``: the routed top of release 1.1 after the ECO stage, and
the area of the edits next to the decode pins (x 220 to 270 um, y 0 to
25 um) drawn with its cells and without signal wires
(``flow/pnr/picture_area.tcl``), each added cell boxed in red by
``scripts/mark_cells.py``. The run behind them is eco-1 (``runs/eco.rst``).
