# Static IR drop of one level in shift, with every scan flop toggling at
# each rising edge of its shift clock

source [file dirname [info script]]/own.tcl
source [file dirname [info script]]/ir.tcl

set level [need_env LEVEL]
set out [need_env OUT_DIR]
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

set_upper_layer_rc

set toggling [set_shift_activity]

with_output_to_variable power_report {report_power -format json}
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

# Largest currents
proc report_currents {net file_name} {
  set by_layer [read_currents $file_name]
  set largest {strap {0 ""} via {0 ""}}
  dict for {key entry} $by_layer {
    lassign $entry current x y
    set kind [expr {[string match *-* $key] ? "via" : "strap"}]
    if {$current > [lindex [dict get $largest $kind] 0]} {
      dict set largest $kind [list $current "$key at $x $y"]
    }
  }
  dict for {kind entry} $largest {
    lassign $entry current place
    set name [expr {$kind eq "via" ? "via array" : "strap"}]
    puts [format "INFO      %-34s %.3f mA (%s), current density not judged" \
      "$net largest current in a $name" [expr {1e3 * $current}] $place]
  }
  set line "  $net largest currents in mA:"
  foreach key [lsort -dictionary [dict keys $by_layer]] {
    append line [format " %s %.3f" $key [expr {1e3 * [lindex [dict get $by_layer $key] 0]}]]
  }
  puts $line
}

# Drop on each net, from the voltage at every instance supply pin
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set points [expr {$level eq "rename_tile" ? [tile_sources $block $net] : [top_sources $block $net]}]
  set source_file $out/$level.$net.vsrc
  write_sources $source_file $points [expr {$net eq "VDD" ? $supply : 0.0}]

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
