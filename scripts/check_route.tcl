# Holds a routed level to what CI requires: constrained endpoints, SDC
# names that match, legal blocks, connected supplies, routed nets, a clean
# router check and slack that is met or listed as open. One session a mode.

set failures 0

proc result {item ok text} {
  puts [format "check_route %-28s %s  %s" $item [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

set level $::env(CHECK_LEVEL)
set mode $::env(SIGNOFF_MODE)
set build $::env(CHECK_BUILD)
set pending_file [need_file $::env(CHECK_PENDING)]

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/stage.tcl
load_stage [need_file $build/6_final.odb] {SS FF} 1
read_spef [need_file $build/6_final.spef]

# Open rows of signoff/pending, by key
set open_rows {}
set pending [open $pending_file]
while {[gets $pending line] >= 0} {
  if {[regexp {^([^#\s]\S*)\s} $line -> key]} {
    lappend open_rows $key
  }
}
close $pending

# Endpoints
# check_setup lists every endpoint without a clocked check. Of those, an
# endpoint still counts as constrained when a path to it has a bound (a
# maximum delay on a static port, or a check of a block's model on another
# of its clocks). The data pins of a register whose clock this mode holds
# constant, and output ports that forward a clock, are no data endpoints of
# the mode.
check_setup -verbose -unconstrained_endpoints > $build/check_route_$mode.unconstrained
set listing [open $build/check_route_$mode.unconstrained]
set lines [split [string trim [read $listing]] \n]
close $listing
set open_ends {}
set idle 0
set forwarded 0
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name] ||
      [regexp {^\[(INFO|WARNING) [A-Z]+-\d+\] } $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
    if {$clock_pin ne "" && [llength [get_property $clock_pin clocks]] == 0} {
      incr idle
      continue
    }
  } else {
    set pin [get_ports -quiet $name]
    if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
      incr forwarded
      continue
    }
  }
  if {$pin eq ""} {
    error "cannot read the unconstrained endpoint '$name'"
  }
  if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    lappend open_ends $name
  }
}
result "$mode/unconstrained" [expr {[llength $open_ends] == 0}] \
  "[llength $open_ends] unconstrained endpoints [lrange $open_ends 0 4] ($idle on clocks held in this mode, $forwarded forwarded clocks)"

# Slack at each corner
foreach at {SS FF} {
  set setup [worst_slack -max -corner $at]
  set hold [worst_slack -min -corner $at]
  foreach {kind slack} [list setup $setup hold $hold] {
    set key "$level:slack"
    set listed [expr {$key in $open_rows}]
    set ok [expr {$slack >= 0 || $listed}]
    set note [expr {$slack < 0 && $listed ? ", listed as $key" : ""}]
    result "$mode/$kind/$at" $ok [format "worst slack %.1f ps%s" $slack $note]
  }
}

# Checks of the layout itself, once
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]

  # Blocks
  set bad_blocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    lassign [$inst getOrigin] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!$inside || !$on_grid || !$fixed || [$inst getOrient] ni {R0 MY}} {
      lappend bad_blocks [$inst getName]
    }
  }
  result blocks [expr {[llength $bad_blocks] == 0}] "illegal: [llength $bad_blocks] [lrange $bad_blocks 0 4]"

  # Supplies
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  result supplies [expr {$floating == 0}] "$floating supply pins on no net"

  # Nets
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  result routed [expr {[llength $unrouted] == 0}] "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"

  # Router check at the end of the route
  # A level whose wires are those of another, as after a change of cell
  # flavors, is judged by that level's router report.
  set drc_report $build/6_final_drc.rpt
  if {[info exists ::env(CHECK_DRC_REPORT)]} {
    set drc_report $::env(CHECK_DRC_REPORT)
  }
  set report [open [need_file $drc_report]]
  set text [read $report]
  close $report
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "cannot read the router report $drc_report"
  }
  result drc [expr {$markers == 0}] "$markers router violations"

  # Scan chain ends
  # Each chain must end on the flop that the stitch placed beside its scan
  # output buffer, with only buffers and inverters between it and the port.
  # A later reorder that moved it broke the routed netlist's equivalence
  # once.
  set stitched {}
  set stitch_log $build/2_place.log
  if {[info exists ::env(CHECK_STITCH_LOG)]} {
    set stitch_log $::env(CHECK_STITCH_LOG)
  }
  set log [open [need_file $stitch_log]]
  while {[gets $log line] >= 0} {
    if {[regexp {^scan: chain (\d+) ends at (\S+)$} $line -> chain name]} {
      dict set stitched $chain $name
    }
  }
  close $log
  if {[dict size $stitched] == 0} {
    error "no chain ends in $stitch_log"
  }
  set moved_ends {}
  dict for {chain name} $stitched {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      error "no port scan_out\[$chain\]"
    }
    set net [$port getNet]
    set last ""
    while {$last eq "" && $net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
      } else {
        set last [$driver getName]
      }
    }
    if {$last ne $name} {
      lappend moved_ends "$chain:$last"
    }
  }
  result "scan ends" [expr {[llength $moved_ends] == 0}] \
    "[dict size $stitched] chains, [llength $moved_ends] not ending on their stitched flop [lrange $moved_ends 0 4]"
}

if {$failures} {
  puts "check_route $level $mode: $failures failed"
  exit 1
}
puts "check_route $level $mode: all passed"
