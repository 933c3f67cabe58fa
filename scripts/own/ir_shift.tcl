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
# without them. M8 and M9 take 0.4 ohm a square, as in the sign-off
# command's run, which lies above the 0.34 and 0.36 of the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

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
# The top feeds a tile where its M7 straps cross the tile's M6 pin straps.
# Over every tile it lays a VSS and a VDD strap every 5.4 um, at 1.35 and
# 4.05 um from the tile's west edge, and the top's run checks that its
# layout does so.
set tile_feed_pitch 5.4
set tile_feed_offsets {VSS 1.35 VDD 4.05}
# A strap counts only where all of its 0.544 um lies over the tile, so a
# strap centred on the tile's east edge (1.35 + 12 x 5.4 = 66.15 um, the
# tile's width) feeds nothing.
set tile_feed_half_width 0.272

proc tile_sources {block net} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "rename_tile has no $net pin"
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6" && [microns $block [$box dx]] > $::tile_feed_pitch} {
        dict set straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
  set points {}
  foreach strap [dict keys $straps] {
    lassign $strap x0 y0 x1 y1
    set y [microns $block [expr {($y0 + $y1) / 2}]]
    for {set x [dict get $::tile_feed_offsets $net]} {$x + $::tile_feed_half_width <= [microns $block $x1] + 1e-6} \
        {set x [expr {$x + $::tile_feed_pitch}]} {
      if {$x > [microns $block $x0]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Centres of the M7 straps of a net over each tile, from the tile's west
# edge, must be the feed points that the tile's run takes, and each strap
# must cross all of the tile's M6 pin straps of its net.
proc check_tile_feeds {block net} {
  set master [[ord::get_db] findMaster rename_tile]
  set tile_width [microns $block [$master getWidth]]
  set wanted {}
  for {set x [dict get $::tile_feed_offsets $net]} {$x + $::tile_feed_half_width <= $tile_width + 1e-6} \
      {set x [expr {$x + $::tile_feed_pitch}]} {
    lappend wanted [format %.3f $x]
  }
  set pins_low ""
  set pins_high ""
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set pins_low [expr {$pins_low eq "" ? [$box yMin] : min($pins_low, [$box yMin])}]
        set pins_high [expr {$pins_high eq "" ? [$box yMax] : max($pins_high, [$box yMax])}]
      }
    }
  }
  if {$pins_low eq ""} {
    error "rename_tile has no M6 pin of $net"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set faults 0
  for {set tile 0} {$tile < 8} {incr tile} {
    set inst [$block findInst u_tile_$tile]
    if {[$inst getOrient] ne "R0"} {
      error "u_tile_$tile is not placed R0"
    }
    set box [$inst getBBox]
    set found {}
    foreach strap $straps {
      lassign $strap left right bottom top
      if {$left >= [$box xMin] && $right <= [$box xMax] && $bottom <= [$box yMin] + $pins_low
          && $top >= [$box yMin] + $pins_high} {
        lappend found [format %.3f [microns $block [expr {($left + $right) / 2 - [$box xMin]}]]]
      }
    }
    if {[lsort -real $found] ne $wanted} {
      puts "  u_tile_$tile $net M7 straps at [lsort -real $found]"
      incr faults
    }
  }
  verdict [expr {$faults == 0}] "rename_top tile feeds $net" \
    "M7 straps over $faults of 8 tiles differ from the tile run's [llength $wanted] feed points" "0 tiles"
}

# The top is fed only at its bumps, at the points that the sign-off
# command's configuration gives, each on an M9 strap of its own net.
proc top_sources {block net} {
  set list ""
  set inside 0
  foreach line [split [read_text [need_env SOURCES]] \n] {
    if {[regexp "^sources\\.$net\\s*=\\s*\\\[" $line]} {
      set inside 1
    } elseif {$inside && [string trim $line] eq "\]"} {
      set inside 2
      break
    } elseif {$inside} {
      append list $line
    }
  }
  if {$inside != 2} {
    error "no sources.$net list in $::env(SOURCES)"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [microns $block [$box xMin]] [microns $block [$box xMax]] \
          [microns $block [$box yMin]] [microns $block [$box yMax]]]
      }
    }
  }
  set points {}
  foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list] {
    if {$layer ne "M9"} {
      error "source of $net on $layer, not on M9"
    }
    set on_strap 0
    foreach strap $straps {
      lassign $strap left right bottom top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      error [format "the source of %s at %.4f %.4f is on no M9 strap of %s" $net $x $y $net]
    }
    lappend points [list $x $y]
  }
  return $points
}

# Largest currents
# The solver's file gives each wire piece by its two end nodes, each with
# its layer, and its current. A piece between two layers is a via array.
proc report_currents {net file_name} {
  set file [open [need_file $file_name]]
  gets $file header
  if {![string match "Node0 Layer,*,Current" $header]} {
    error "cannot read the header '$header' of $file_name"
  }
  set largest {strap {0 ""} via {0 ""}}
  set by_layer {}
  set pieces 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {![string is double -strict $current] || ![string is double -strict $x0] || ![string is double -strict $y1]} {
      error "cannot read the line '$line' of $file_name"
    }
    set current [expr {abs($current)}]
    set kind [expr {$layer0 eq $layer1 ? "strap" : "via"}]
    set key [expr {$kind eq "via" ? "$layer0-$layer1" : $layer0}]
    if {![dict exists $by_layer $key] || $current > [dict get $by_layer $key]} {
      dict set by_layer $key $current
    }
    if {$current > [lindex [dict get $largest $kind] 0]} {
      set place [expr {$kind eq "via" ? "$layer0-$layer1" : $layer0}]
      dict set largest $kind [list $current "$place at $x0 $y0"]
    }
    incr pieces
  }
  close $file
  if {$pieces == 0} {
    error "no wire piece in $file_name"
  }
  dict for {kind entry} $largest {
    lassign $entry current place
    set name [expr {$kind eq "via" ? "via array" : "strap"}]
    puts [format "INFO      %-34s %.3f mA (%s), current density not judged" \
      "$net largest current in a $name" [expr {1e3 * $current}] $place]
  }
  set line "  $net largest currents in mA:"
  foreach key [lsort -dictionary [dict keys $by_layer]] {
    append line [format " %s %.3f" $key [expr {1e3 * [dict get $by_layer $key]}]]
  }
  puts $line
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
  set current_file $out/$level.$net.current.csv
  file delete $voltage_file $current_file
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file -enable_em -em_outfile $current_file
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
  report_currents $net $current_file
  if {$level eq "rename_top"} {
    check_tile_feeds $block $net
  }
}

finish "ir-shift $level"
