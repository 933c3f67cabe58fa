# Threshold-voltage recovery on a routed level
# Cells move to a higher threshold flavor of the same cell and drive where
# the timing guard allows. The flavors share footprint and pins, so no cell
# moves and no wire changes.

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/stage.tcl
set level $::env(LEVEL)

source $::env(FLOW_DIR)/vt_timing.tcl
set ::env(SIGNOFF_MODE) func

load_stage $::env(START) {SS FF} 1
foreach at {SS FF} {
  read_spef -corner $at $::env(START_SPEF)
}
vt_port_budgets $level

set block [ord::get_db_block]
set db [ord::get_db]

# Worst slack of the level in ps, setup at SS and hold at SS and FF, in func
proc worst {way} {
  return [expr {[sta::worst_slack_cmd $way] * 1e12}]
}

# Slack through a pin in ps; an unconstrained pin counts as far in slack
proc slack {pin way} {
  set value [get_property $pin slack_$way]
  if {![string is double -strict $value] || $value > 1e6} {
    return 1e6
  }
  return $value
}

# The guard is at least the level's worst setup at sign-off in 1.1, since
# an endpoint that the stage slows to its guard must not end below that at
# sign-off, which reads every path seen so far better than the stage does
# (6.8 ps on the tile's worst, 12 ps on the top's). On the tile a guard of
# its start alone (22.3 ps) took copy_allocations_before[7] to 28.86 ps at
# sign-off, under 1.1's 29.11 ps.
set start_setup [worst max]
set start_hold [worst min]
set guard [expr {max(20.0, $start_setup, $::env(SIGNOFF_SETUP_PS))}]
set hold_floor 15.0
puts [format "vt: start setup %.3f ps, hold %.3f ps, setup guard %.3f ps, hold floor %.1f ps" \
  $start_setup $start_hold $guard $hold_floor]
set file [open $::env(BUILD)/vt_guard.txt w]
puts $file [format %.3f $guard]
close $file

# Setup endpoints under the guard at the start, for the end check
set file [open $::env(BUILD)/vt_start_endpoints.txt w]
foreach path_end [find_timing_paths -path_delay max -slack_max $guard -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $file [format "%s %.3f" [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e12}]]
}
close $file
set start_slew [sta::max_slew_violation_count]
set start_capacitance [sta::max_capacitance_violation_count]
set start_fanout [sta::max_fanout_violation_count]

# Leakage and delay of every cell at the slow corner
set table [open $::env(CELL_TABLE)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name base flavor leakage delay
  set cell_leakage($name) $leakage
  set cell_delay($name) $delay
}
close $table
if {![info exists cell_leakage(INVx1_ASAP7_75t_SL)]} {
  error "vt: $::env(CELL_TABLE) holds no ASAP7 cell"
}

# Cells held at their flavor: those named in the held list, which the flat
# guard fills, and every cell of the clock network
set held {}
if {[info exists ::env(HELD)] && $::env(HELD) ne ""} {
  set file [open $::env(HELD)]
  foreach name [split [read $file] \n] {
    if {$name ne ""} {
      dict set held $name 1
    }
  }
  close $file
}
puts "vt: [dict size $held] cells held by the flat guard"

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# The clock tree's buffers and inverters, the clock gates, the clock muxes,
# the shift-clock divider and the forwarded scan clocks carry a clock on an
# output, or drive a clock net.
proc in_clock_network {inst} {
  foreach pattern {u_shift_divider.* forwarded_delay* clkbuf* clkload*} {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
    if {[llength [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clocks]] > 0} {
      return 1
    }
  }
  return 0
}

# Flavor suffixes from the lowest threshold to the highest
set next_flavor [dict create SL L L R]
proc flavor_of {master} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    return ""
  }
  return $flavor
}

set candidates {}
set clock_cells 0
set register_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[flavor_of $name] ni {SL L}} {
    continue
  }
  if {[in_clock_network $inst]} {
    incr clock_cells
    continue
  }
  # Registers and latches keep their flavor too. A flavor moves the clock
  # pin's load (SDFHx1 0.476 fF in SLVT, 0.462 in LVT), so the tree's
  # arrivals move, and with them the register whose arrival the port
  # budgets take as their reference: on the tile, restore_kept[1] at the
  # top lost 1.35 ps flat with no swapped cell on or beside its path.
  if {[$master isSequential]} {
    incr register_cells
    continue
  }
  if {[dict exists $held [$inst getName]]} {
    continue
  }
  lappend candidates $inst
}
puts "vt: [llength $candidates] SLVT and LVT cells are candidates, $clock_cells in the clock network and $register_cells registers stay"

# Pins whose slack a swap can change: the cell's outputs, the outputs of the
# cells that it drives, and those of every cell on its input nets, driver
# and loads, since the driver's load and slew change and a cell's output
# slew is the worst over all its inputs.
proc check_pins {inst} {
  set pins [output_pins $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || !([$iterm isOutputSignal] || [$iterm isInputSignal])} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock]} {
        lappend pins {*}[output_pins $cell]
      }
    }
  }
  return $pins
}

# Port buffers and other cells that the flow keeps from repairs carry
# dont_touch, which only guards their master here.
proc set_master {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

# Endpoints within 5 ps of the guard or the hold floor, whose slack every
# swap must keep. A cell's output slew is the worst over all its inputs, so
# a swap can slow a path that passes none of the pins around it.
proc near_endpoints {} {
  set pins {}
  foreach {way bound} [list max [expr {$::guard + 5.0}] min [expr {$::hold_floor + 5.0}]] {
    foreach path_end [find_timing_paths -path_delay $way -slack_max $bound -group_path_count 1000000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [[$path_end path] pin]
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Tries one swap and keeps it only if every pin it can slow keeps the guard
# or its slack before, no hold slack falls below the floor or its value
# before, and the level's worst setup and hold and the endpoints near the
# guard do the same. Their values before are those after the last kept
# swap, since a swap given back restores them.
proc try_swap {inst new} {
  set pins [check_pins $inst]
  set before [lmap pin $pins {list [slack $pin max] [slack $pin min]}]
  set old [$inst getMaster]
  set_master $inst $new
  set worst_setup [worst max]
  set worst_hold [worst min]
  set kept [expr {$worst_setup >= min($::guard, $::worst_setup) - 1e-3
                  && $worst_hold >= min($::hold_floor, $::worst_hold) - 1e-3}]
  foreach pin $pins figures $before {
    if {!$kept} {
      break
    }
    lassign $figures setup hold
    if {[slack $pin max] < min($::guard, $setup) - 1e-3 || [slack $pin min] < min($::hold_floor, $hold) - 1e-3} {
      set kept 0
    }
  }
  set values {}
  foreach pin $::near figures $::near_values {
    if {!$kept} {
      break
    }
    lassign $figures setup hold
    set now [list [slack $pin max] [slack $pin min]]
    if {[lindex $now 0] < min($::guard, $setup) - 1e-3 || [lindex $now 1] < min($::hold_floor, $hold) - 1e-3} {
      set kept 0
    }
    lappend values $now
  }
  if {!$kept} {
    set_master $inst $old
    return 0
  }
  set ::near_values $values
  set ::worst_setup $worst_setup
  set ::worst_hold $worst_hold
  return 1
}

proc electrical_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# One pass over the cells of one flavor, best leakage saved per ps first.
# Returns the swaps it kept.
proc swap_pass {from} {
  set to [dict get $::next_flavor $from]
  set ranked {}
  foreach inst $::candidates {
    set master [[$inst getMaster] getName]
    if {[flavor_of $master] ne $from} {
      continue
    }
    set target [string range $master 0 end-[string length $from]]$to
    if {![info exists ::cell_leakage($target)] || ![info exists ::cell_leakage($master)]} {
      error "vt: no slow-corner figures for $master or $target"
    }
    set saved [expr {$::cell_leakage($master) - $::cell_leakage($target)}]
    set spent [expr {max(0.1, $::cell_delay($target) - $::cell_delay($master))}]
    lappend ranked [list [expr {$saved / $spent}] $inst $target $spent]
  }
  set ::near [near_endpoints]
  set ::near_values [lmap pin $::near {list [slack $pin max] [slack $pin min]}]
  set ::worst_setup [worst max]
  set ::worst_hold [worst min]
  puts "vt: [llength $::near] endpoints within 5 ps of the guard or the hold floor"
  set kept {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry score inst target spent
    set room 1e6
    foreach pin [output_pins $inst] {
      set room [expr {min($room, [slack $pin max])}]
    }
    # Half the table's delay step is the least that a swap spends here. A
    # swap that failed is tried again only once the slack through the cell
    # has grown.
    if {$room - 0.5 * $spent < $::guard} {
      continue
    }
    set key "[$inst getName] $target"
    if {[info exists ::failed_room($key)] && $room <= $::failed_room($key) + 1e-3} {
      continue
    }
    set new [$::db findMaster $target]
    if {$new eq "NULL"} {
      error "vt: no master $target"
    }
    set master [[$inst getMaster] getName]
    if {[try_swap $inst $new]} {
      lappend kept [list $inst $master $target]
    } else {
      set ::failed_room($key) $room
    }
  }

  # Slew, capacitance and fanout: a pass that breaks a new limit gives back
  # its swaps, latest first, until none is broken.
  set reverted 0
  set counts [electrical_counts]
  while {[lindex $counts 0] > $::start_slew || [lindex $counts 1] > $::start_capacitance
         || [lindex $counts 2] > $::start_fanout} {
    if {![llength $kept]} {
      error "vt: electrical limits broken ($counts) with no swap left to give back"
    }
    lassign [lindex $kept end] inst old target
    set original [string range $target 0 end-[string length $to]]$from
    set_master $inst [$::db findMaster $original]
    dict set ::held [$inst getName] 1
    set kept [lrange $kept 0 end-1]
    incr reverted
    set counts [electrical_counts]
  }
  if {$reverted} {
    puts "vt: $reverted swaps given back for slew, capacitance or fanout"
  }
  return $kept
}

set swaps {}
set pass 0
foreach {from label} {SL "SLVT to LVT" L "LVT to RVT"} {
  while 1 {
    incr pass
    set started [clock seconds]
    set kept [swap_pass $from]
    lappend swaps {*}$kept
    set remaining {}
    foreach inst $candidates {
      if {![dict exists $held [$inst getName]]} {
        lappend remaining $inst
      }
    }
    set candidates $remaining
    puts [format "vt: pass %d (%s): %d swaps, worst setup %.3f ps, hold %.3f ps, %d s" \
      $pass $label [llength $kept] [worst max] [worst min] [expr {[clock seconds] - $started}]]
    if {![llength $kept]} {
      break
    }
  }
}

# A planted swap for the stage's own test: one named cell to RVT after the
# passes, on which the end check must stop the stage
if {[info exists ::env(FORCE_SWAP)] && $::env(FORCE_SWAP) ne ""} {
  set inst [$block findInst $::env(FORCE_SWAP)]
  if {$inst eq "NULL"} {
    error "vt: no cell $::env(FORCE_SWAP) to plant a swap on"
  }
  set master [[$inst getMaster] getName]
  set target [string range $master 0 end-[string length [flavor_of $master]]]R
  set_master $inst [$db findMaster $target]
  lappend swaps [list $inst $master $target]
  puts "vt: planted swap of $::env(FORCE_SWAP) from $master to $target"
}

# Swaps by kind
set kinds [dict create]
foreach swap $swaps {
  lassign $swap inst old new
  dict incr kinds "[flavor_of $old] to [flavor_of $new]"
}
set file [open $::env(BUILD)/vt_swaps.txt w]
foreach swap $swaps {
  lassign $swap inst old new
  puts $file "[$inst getName] $old $new"
}
close $file
foreach kind {"SL to L" "L to R" "SL to R"} {
  puts "vt: [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] swaps $kind"
}

set end_setup [worst max]
set end_hold [worst min]
puts [format "vt: end setup %.3f ps (start %.3f), hold %.3f ps (start %.3f)" \
  $end_setup $start_setup $end_hold $start_hold]
set counts [electrical_counts]
puts "vt: slew, capacitance and fanout violations $counts (start $start_slew $start_capacitance $start_fanout)"
if {$end_setup < $start_setup - 1e-3 || $end_hold < $start_hold - 1e-3} {
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
  error "vt: the level ends worse than it started"
}

write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD)/6_final.v

# The wires are those of the start; they are extracted again for the views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD)/6_final.spef
report_cell_shares "after the threshold-voltage recovery"
report_latency_spread
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
