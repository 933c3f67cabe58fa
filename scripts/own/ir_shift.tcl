# Static IR drop of one level in shift, with every scan flop toggling at
# each rising edge of its shift clock

source [file dirname [info script]]/own.tcl

set level [need_env LEVEL]
set out [need_env OUT_DIR]
set supply 0.7
set limit_pct ""
regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read_text [need_env LIMITS]] -> limit_pct
if {$limit_pct eq ""} {
  error "no ir_drop_pct in $::env(LIMITS)"
}

# Views at the typical corner, where the supply is 0.7 V
read_cell_liberty TT
if {$level eq "rename_top"} {
  read_liberty [need_file [need_env TILE_LIB]]
}
set block [read_layout [need_env LAYOUT] $level]
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc [need_file [need_env SDC]]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {$own_estimated} {
  estimate_parasitics -placement
  puts "ir: wires estimated from the placement, ESTIMATED"
} else {
  read_spef [need_file [need_env SPEF]]
  check_annotation "$level parasitics"
}

# The kit's wire values stop at M7, and the grid above it cannot be solved
# without them. These are the kit's extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Shift activity: each scan flop and lockup latch output toggles once per
# period of its shift clock. The divider on test_clk and the other logic
# follow from that by propagation.
set toggling 0
foreach clock [get_clocks -quiet shift_clk*] {
  set outputs [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "direction == output"]
  if {[llength $outputs] > 0} {
    set_power_activity -pins $outputs -activity 1 -duty 0.5 -clock [get_name $clock]
    incr toggling [llength $outputs]
  }
}
if {$toggling == 0} {
  error "no register on a shift clock"
}

with_output_to_variable power_report {report_power -format json}
proc group_power {report group} {
  if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-0-9.e+\]+)" $report -> watts]} {
    error "cannot read the $group power from report_power"
  }
  return $watts
}
set own_power [expr {[group_power $power_report Total] - [group_power $power_report Macro]}]
puts [format "ir: sequential %.2f mW, combinational %.2f mW, clock %.2f mW" \
  [expr {1e3 * [group_power $power_report Sequential]}] [expr {1e3 * [group_power $power_report Combinational]}] \
  [expr {1e3 * [group_power $power_report Clock]}]]
set total_power $own_power

# The tiles draw what one tile draws in its own shift run.
if {$level eq "rename_top"} {
  set tile_power [string trim [read_text [need_env TILE_POWER]]]
  if {![string is double -strict $tile_power] || $tile_power <= 0} {
    error "no tile power in $::env(TILE_POWER)"
  }
  for {set tile 0} {$tile < 8} {incr tile} {
    if {[$block findInst u_tile_$tile] eq "NULL"} {
      error "rename_top has no tile u_tile_$tile"
    }
    set_pdnsim_inst_power -inst u_tile_$tile -power $tile_power
  }
  set total_power [expr {$own_power + 8 * $tile_power}]
  puts [format "ir: tiles %.2f mW each" [expr {1e3 * $tile_power}]]
}
puts [format "ir: %d toggling outputs, own cells %.2f mW, level %.2f mW" \
  $toggling [expr {1e3 * $own_power}] [expr {1e3 * $total_power}]]
file mkdir $out
set power_file [open $out/$level.power w]
puts $power_file $total_power
close $power_file

# Sources
# The tile is fed at its M6 pin straps where the top's M7 straps cross
# them, about every 10.8 um. The top is fed at its bumps, 50 um apart, each
# on the nearest M9 strap of its own net.
proc tile_sources {block net} {
  set points {}
  set pitch 10.8
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "rename_tile has no $net pin"
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set length [microns $block [$box dx]]
      if {$length < $pitch} {
        continue
      }
      dict set straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  foreach strap [dict keys $straps] {
    lassign $strap x0 y0 x1 y1
    set length [microns $block [expr {$x1 - $x0}]]
    set y [microns $block [expr {($y0 + $y1) / 2}]]
    for {set along [expr {$pitch / 2}]} {$along < $length} {set along [expr {$along + $pitch}]} {
      lappend points [list [expr {[microns $block $x0] + $along}] $y]
    }
  }
  return $points
}

proc top_sources {block net} {
  set pitch 50.0
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [microns $block [$box xMin]] [microns $block [$box xMax]] \
          [microns $block [$box yMin]] [microns $block [$box yMax]]]
      }
    }
  }
  set die [$block getDieArea]
  set width [microns $block [$die dx]]
  set height [microns $block [$die dy]]
  set columns [expr {int(floor($width / $pitch))}]
  set rows [expr {int(floor($height / $pitch))}]
  set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {(($column + $row) % 2 ? "VSS" : "VDD") ne $net} {
        continue
      }
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      set nearest ""
      foreach strap $straps {
        lassign $strap left right bottom top
        if {$y < $bottom || $y > $top} {
          continue
        }
        set distance [expr {abs(($left + $right) / 2 - $x)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [expr {($left + $right) / 2}]]
        }
      }
      if {$nearest eq "" || [lindex $nearest 0] > $pitch / 4} {
        error [format "no M9 strap of %s under the bump at %.1f %.1f" $net $x $y]
      }
      lappend points [list [lindex $nearest 1] $y]
    }
  }
  return $points
}

# Drop on each net, from the voltage at every instance supply pin
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set points [expr {$level eq "rename_tile" ? [tile_sources $block $net] : [top_sources $block $net]}]
  if {[llength $points] == 0} {
    error "no source point on $net"
  }
  set source_file $out/$level.$net.vsrc
  set file [open $source_file w]
  foreach point $points {
    lassign $point x y
    puts $file [format "%.3f, %.3f, 1.0, %.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $file

  set voltage_file $out/$level.$net.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file
  set worst ""
  set pins 0
  set file [open [need_file $voltage_file]]
  gets $file header
  if {![string match *Voltage* $header]} {
    error "cannot read $voltage_file"
  }
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} {
      error "cannot read the line '$line' of $voltage_file"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
    incr pins
  }
  close $file
  if {$pins == 0} {
    error "no instance pin in $voltage_file"
  }
  set pct [expr {100 * $worst / $supply}]
  verdict [expr {$pct <= $limit_pct}] "$level shift $net" \
    [format "worst %.2f mV (%.3f%%) over %d pins, %d sources, %.2f mW" \
      [expr {1e3 * $worst}] $pct $pins [llength $points] [expr {1e3 * $total_power}]] \
    "$limit_pct% of $supply V"
}

finish "ir-shift $level"
