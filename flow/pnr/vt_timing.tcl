# Timing of the threshold-voltage recovery, shared by the stage and its end
# check

# The stage times func, the mode of every functional path, with its case
# analysis. The layout flow's merged mode is no superset of it: with
# test_mode and scan_en free, a tile path was timed 23 ps faster there
# than in func. Capture times the same paths as func, and the flat guard
# judges all three modes after each round.

# The top's dispatch outputs are timed against 420 ps, as in the flow's last
# repair (eco.tcl), because flat timing takes their reference up to 40 ps
# earlier than the top's own constraints do. The flat guard judges them
# after each round all the same.
proc vt_port_budgets {level} {
  if {$level ne "rename_top"} {
    return
  }
  set reference [at_mean_arrival clk]
  set ports [get_ports disp_*]
  if {![llength $ports]} {
    error "vt: no output matches disp_*"
  }
  set_output_delay {*}$reference -max 420 $ports
  puts "vt: [llength $ports] outputs disp_* timed against 420 ps"
}
