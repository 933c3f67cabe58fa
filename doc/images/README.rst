These pictures are generated: ``make images`` scales them down from the
pictures that the layout flow draws of each placed and routed level and of
the top's global route. The run behind them is named in the README's table
of results.
