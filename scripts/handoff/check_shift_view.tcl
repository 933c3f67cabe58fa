# Scan ports in shift through the top's Liberty model and chip_shift.sdc,
# against flat timing of the netlists (SIDE=flat writes the flat figures)

source [file dirname [info script]]/../own/own.tcl

set corner [need_env CORNER]
set folder [need_env HANDOFF]
set figures_path [need_env FIGURES]
set side [need_env SIDE]
if {$side ni {flat view}} {
  error "SIDE must be flat or view, not $side"
}

# A view's tables interpolate between the points at which the writer
# sampled the delays, so a few ps of difference remain. The limit is the
# hold uncertainty of the block's constraints.
set tolerance 10.0

# Early and late rising arrival of each forwarded clock, from its phase's
# ideal edge
proc forwarded_latencies {pin_of_phase} {
  set latencies {}
  foreach phase {0 1 2 3} {
    set pin [{*}$pin_of_phase $phase]
    set edge [expr {1250.0 * $phase}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
      if {![string is double -strict $time] || abs($time) > 1e6} {
        error "no rising clock arrival at [get_full_name $pin]"
      }
    }
    dict set latencies $phase [list [expr {$early - $edge}] [expr {$late - $edge}]]
  }
  return $latencies
}

# Worst path of a scan port: its slack, the common-path credit that the
# timer gave it and the port's clock
proc port_path {port way} {
  set name [get_full_name $port]
  set inward [string match scan_in* $name]
  set direction [expr {$inward ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks $direction $port -path_delay $way -digits 3]
  set side [expr {$inward ? "Startpoint" : "Endpoint"}]
  set kind [expr {$inward ? "input" : "output"}]
  if {![regexp "$side: \[^\n\]* \\($kind port clocked by (\\S+)\\)" $text -> clock]
      || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]
      || ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    error "cannot read the $way path of $name: $text"
  }
  return [list $slack [expr {abs($credit)}] $clock]
}

proc port_figures {} {
  set found {}
  foreach port [concat [get_ports scan_in*] [get_ports scan_out*]] {
    foreach way {max min} {
      dict set found [get_full_name $port] $way [port_path $port $way]
    }
  }
  return $found
}

read_cell_liberty $corner

# Flat: both netlists with their wires and the top's own constraints
if {$side eq "flat"} {
  read_verilog [need_file $folder/rename_tile.v]
  read_verilog [need_file $folder/rename_top.v]
  link_design -hier rename_top
  for {set tile 0} {$tile < 8} {incr tile} {
    read_spef -path u_tile_$tile [need_file $folder/rename_tile.spef]
  }
  read_spef [need_file $folder/rename_top.spef]
  check_annotation "flat $corner parasitics"
  read_sdc [need_file $folder/rename_top_shift_$corner.sdc]

  set figures [dict create latencies [forwarded_latencies {apply {phase {get_ports "scan_clk\[$phase\]"}}}] \
    ports [port_figures]]
  set file [open $figures_path w]
  puts $file $figures
  close $file
  finish "check_shift_view flat $corner"
}

# View: a chip of one instance of the top's model, with the block's ports
read_liberty [need_file $folder/rename_top_$corner.lib]
set cell [get_lib_cells -quiet rename_top_$corner/rename_top]
if {$cell eq ""} {
  error "$folder/rename_top_$corner.lib has no cell rename_top"
}
set widths {}
foreach pin [get_lib_pins rename_top_$corner/rename_top/*] {
  set name [get_name $pin]
  set bit -1
  regexp {^(.+)\[(\d+)\]$} $name -> name bit
  dict set directions $name [get_property $pin direction]
  dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
}
set ports [lsort [dict keys $widths]]
set chip "module chip ([join $ports {, }]);\n"
foreach name $ports {
  set width [dict get $widths $name]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  append chip "  [dict get $directions $name] $range$name;\n"
}
append chip "  rename_top u_rename ([join [lmap name $ports {string cat .$name ( $name )}] {, }]);\nendmodule\n"
set chip_path [file rootname $figures_path]_chip.v
set file [open $chip_path w]
puts $file $chip
close $file
read_verilog $chip_path
link_design chip
set rename_instance u_rename
read_sdc [need_file $folder/chip_shift.sdc]

set file [open [need_file $figures_path]]
set flat [read $file]
close $file
set view_latencies [forwarded_latencies {apply {phase {get_pins "u_rename/scan_clk\[$phase\]"}}}]
set view_ports [port_figures]

# Forwarded clocks at the pin
foreach phase {0 1 2 3} {
  lassign [dict get $flat latencies $phase] flat_early flat_late
  lassign [dict get $view_latencies $phase] view_early view_late
  set error [expr {max(abs($view_early - $flat_early), abs($view_late - $flat_late))}]
  verdict [expr {$error <= $tolerance}] "$corner scan_clk\[$phase\] latency" \
    [format "view %.1f to %.1f ps, flat %.1f to %.1f ps, %.1f ps apart" $view_early $view_late $flat_early $flat_late $error] \
    [format "%.0f ps apart" $tolerance]
}

# Each port on the same clock in both
set moved {}
dict for {name ways} [dict get $flat ports] {
  if {![dict exists $view_ports $name]} {
    error "the view has no port $name"
  }
  foreach way {max min} {
    set flat_clock [lindex [dict get $ways $way] 2]
    set view_clock [lindex [dict get $view_ports $name $way] 2]
    if {$flat_clock ne $view_clock || ![string match scan_clk_* $flat_clock]} {
      lappend moved "$name $way $view_clock/$flat_clock"
    }
  }
}
verdict [expr {[llength $moved] == 0}] "$corner scan port clocks" \
  "[dict size [dict get $flat ports]] ports, [llength $moved] on another clock in the view [lrange $moved 0 3]" \
  "each on its scan_clk in both"

# Slack of the scan ports by direction, phase and check
# The view relates the block's registers to test_clk at its pin, so the
# timer can credit no part of the clock path that the forwarded clock
# shares with them inside the block. Flat timing credits it, and the view
# must match flat slack less that credit.
dict for {name ways} [dict get $flat ports] {
  if {![regexp {^scan_(in|out)\[\d+\]$} $name -> kind]} {
    error "cannot read the scan port $name"
  }
  set phase [string index [lindex [dict get $ways max] 2] end]
  foreach {way check} {max setup min hold} {
    lassign [dict get $ways $way] flat_slack credit
    set view_slack [lindex [dict get $view_ports $name $way] 0]
    lappend groups([list $kind $phase $check]) \
      [list [expr {$view_slack - ($flat_slack - $credit)}] $view_slack $flat_slack $credit $name]
  }
}
foreach kind {in out} {
  foreach phase {0 1 2 3} {
    foreach check {setup hold} {
      set rows $groups([list $kind $phase $check])
      set errors [lmap row $rows {lindex $row 0}]
      set worst_error [tcl::mathfunc::max {*}[lmap value $errors {expr {abs($value)}}]]
      set worst_view [lindex [lsort -real -index 1 $rows] 0]
      set worst_flat [lindex [lsort -real -index 2 $rows] 0]
      set credits [lmap row $rows {lindex $row 3}]
      verdict [expr {$worst_error <= $tolerance}] "$corner scan_$kind phase $phase $check" \
        [format "%d ports, view %.1f ps (%s), flat %.1f ps (%s), credit %.1f to %.1f ps, view less credited flat %+.1f to %+.1f ps" \
          [llength $rows] [lindex $worst_view 1] [lindex $worst_view 4] [lindex $worst_flat 2] [lindex $worst_flat 4] \
          [tcl::mathfunc::min {*}$credits] [tcl::mathfunc::max {*}$credits] \
          [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]] \
        [format "%.0f ps" $tolerance]
    }
  }
}

finish "check_shift_view $corner"
