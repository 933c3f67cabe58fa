# Setup and hold of the whole block, flat, in one mode at one corner

source [file dirname [info script]]/own.tcl

set mode [need_env SIGNOFF_MODE]
set corner [need_env CORNER]
load_timing rename_top $corner [need_env TOP_SDC]

check_annotation "parasitics $mode $corner"

# Worst slack and total negative slack, in ps
proc slack_figure {way command} {
  with_output_to_variable text [list $command -$way -digits 1]
  if {![regexp {(-?[0-9.]+|-?INF)\s*$} [string trim $text] -> value]} {
    error "cannot read the output of $command -$way: $text"
  }
  return $value
}

# A release may hold the block to the worst slack of an earlier one.
set floors [dict create setup 0.0 hold 0.0]
foreach {check name} {setup FLAT_SETUP_FLOOR hold FLAT_HOLD_FLOOR} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set floors $check [expr {double($::env($name))}]
  }
}

foreach {way check} {max setup min hold} {
  set floor [dict get $floors $check]
  set worst [slack_figure $way report_worst_slack]
  set total [slack_figure $way report_tns]
  if {![string is double -strict $worst] || [string match -nocase *inf* $worst]} {
    verdict 0 "$check $mode $corner" "no constrained path" "slack >= $floor ps"
    continue
  }
  verdict [expr {$worst >= $floor}] "$check $mode $corner" "worst $worst ps, total negative $total ps" \
    "slack >= $floor ps"
  if {$worst < $floor} {
    report_checks -path_delay $way -group_path_count 3 -format full_clock_expanded -digits 1
  }
}

finish "flat-timing $mode $corner"
