# End check of the threshold-voltage recovery: the recovered level, read
# from its DEF, times no worse than the stage's start in the stage's own
# timing (func, SS and FF)

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/vt_timing.tcl
set level $::env(LEVEL)
set ::env(SIGNOFF_MODE) func

# Start figures from the stage's log
set file [open $::env(STAGE_LOG)]
set text [read $file]
close $file
if {![regexp {vt: start setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps} $text -> start_setup start_hold]} {
  error "vt end check: no start figures in $::env(STAGE_LOG)"
}

read_corner_liberty {SS FF}
read_cell_lefs
if {$level eq "rename_top"} {
  read_lef $::env(TILE_VIEWS)/rename_tile.lef
}
read_def $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values
set_propagated_clock [all_clocks]
foreach at {SS FF} {
  read_spef -corner $at $::env(SPEF)
}
vt_port_budgets $level

set end_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set end_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set ok [expr {$end_setup >= $start_setup - 1e-3 && $end_hold >= $start_hold - 1e-3}]

# Every endpoint that started under the guard keeps its slack.
set file [open $::env(START_ENDPOINTS)]
set slower {}
set endpoints 0
foreach line [split [read $file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name before
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "vt end check: no endpoint $name"
  }
  incr endpoints
  set now [get_property $pin slack_max]
  if {$now < $before - 1e-3} {
    lappend slower [format "%s %.3f ps (start %.3f)" $name $now $before]
  }
}
close $file
if {[llength $slower]} {
  set ok 0
}
puts [format "vt end check %s: setup %.3f ps (start %.3f), hold %.3f ps (start %.3f), %d of %d endpoints under the guard slower: %s" \
  $level $end_setup $start_setup $end_hold $start_hold [llength $slower] $endpoints \
  [expr {$ok ? "PASS" : "FAIL, worse than its start"}]]
foreach line [lrange $slower 0 9] {
  puts "  $line"
}
if {!$ok} {
  report_checks -path_delay max -format full_clock_expanded -digits 1
  exit 1
}
