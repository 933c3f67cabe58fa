# Static IR drop report of one level, in shift or at the workload's power

source [file dirname [info script]]/../own/own.tcl
source [file dirname [info script]]/../own/ir.tcl

set level [need_env LEVEL]
set mode [need_env MODE]
set out [need_env OUT_DIR]
if {$mode ni {shift func}} {
  error "unknown mode $mode"
}

# The router's Tcl has no JSON package, so Python reads the run's report.
proc report_power_mw {path} {
  set power [exec python3 -c {import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])} \
    [need_file $path]]
  if {![string is double -strict $power] || $power <= 0} {
    error "power_mw '$power' in $path is no power"
  }
  return $power
}

# Views at the typical corner, where the supply is 0.7 V
read_cell_liberty TT
if {$level eq "rename_top"} {
  read_liberty [need_file [need_env TILE_LIB]]
}
set block [read_layout [need_env LAYOUT] $level]
file mkdir $out
set report [open $out/$level.rpt w]
puts $report "IR drop of $level, mode $mode, static at TT, supply $supply V"
puts $report "layout [need_env LAYOUT]"

# Shift power
# As in the own shift check: every scan flop toggles, and each tile draws
# what the tile's own shift report gave.
if {$mode eq "shift"} {
  set ::env(SIGNOFF_MODE) shift
  set ::clock_tree_built 1
  read_sdc [need_file [need_env SDC]]
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  read_spef [need_file [need_env SPEF]]
  set toggling [set_shift_activity]

  with_output_to_variable power_report {report_power -format json}
  set own_power [expr {[group_power $power_report Total] - [group_power $power_report Macro]}]
  set tile_power 0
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
  }
  set total_power [expr {$own_power + 8 * $tile_power}]
  puts $report [format "power %.3f mW: %d toggling scan flop and latch outputs, own cells %.3f mW" \
    [expr {1e3 * $total_power}] $toggling [expr {1e3 * $own_power}]]
  if {$level eq "rename_top"} {
    puts $report [format "  each tile u_tile_0 to u_tile_7 %.3f mW, from the tile's shift report" [expr {1e3 * $tile_power}]]
  }
}

# Workload power
# Every instance takes its total power from the sign-off run's instance
# table. That table lists each tile at 0 W, so a tile takes the power_mw of
# the tile's own run instead, as the sign-off run's power check does.
if {$mode eq "func"} {
  source $platform_dir/setRC.tcl
  set table [need_env POWER_TABLE]
  set file [open [need_file $table]]
  gets $file header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "cannot read the header '$header' of $table"
  }
  set tile_power 0
  if {$level eq "rename_top"} {
    set tile_power [expr {1e-3 * [report_power_mw [need_env TILE_REPORT]]}]
  }
  set own_power 0.0
  set rows 0
  set tiles 0
  set listed {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    lassign $fields name cell internal switching leakage total
    if {[llength $fields] != 6 || ![string is double -strict $total] || $total < 0} {
      error "cannot read the line '$line' of $table"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$table lists $name, which $level does not hold"
    }
    if {[[$inst getMaster] getName] ne $cell} {
      error "$table gives $name as $cell, the layout as [[$inst getMaster] getName]"
    }
    if {[dict exists $listed [$inst getName]]} {
      error "$table lists $name twice"
    }
    dict set listed [$inst getName] 1
    if {$cell eq "rename_tile"} {
      if {$total != 0} {
        error "$table gives the tile $name [expr {1e3 * $total}] mW, where the tile's run counts [expr {1e3 * $tile_power}] mW"
      }
      set total $tile_power
      incr tiles
    } else {
      set own_power [expr {$own_power + $total}]
    }
    set_pdnsim_inst_power -inst $name -power $total
    incr rows
  }
  close $file
  unset listed
  set instances [llength [$block getInsts]]
  if {$rows != $instances} {
    error "$table lists $rows instances of the $instances of $level"
  }
  if {$level eq "rename_top" && $tiles != 8} {
    error "$table lists $tiles tiles, not 8"
  }
  set total_power [expr {$own_power + $tiles * $tile_power}]
  set run_power [expr {1e-3 * [report_power_mw [need_env LEVEL_REPORT]]}]
  puts $report [format "power %.3f mW: workload, total power of each instance in %s (%d instances)" \
    [expr {1e3 * $total_power}] $table $rows]
  if {$level eq "rename_top"} {
    puts $report [format "  own cells %.3f mW, each tile u_tile_0 to u_tile_7 %.3f mW (power_mw of %s)" \
      [expr {1e3 * $own_power}] [expr {1e3 * $tile_power}] $::env(TILE_REPORT)]
  }
  puts $report [format "  the sign-off run gives %.3f mW (power_mw of %s)" [expr {1e3 * $run_power}] $::env(LEVEL_REPORT)]
}

set_upper_layer_rc
set power_file [open $out/$level.power w]
puts $power_file $total_power
close $power_file
set figures [open $out/$level.figures w]
puts $figures "power_w $total_power"

# Drop on each net
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set points [expr {$level eq "rename_tile" ? [tile_sources $block $net] : [top_sources $block $net]}]
  set source_file $out/$level.$net.vsrc
  write_sources $source_file $points [expr {$net eq "VDD" ? $supply : 0.0}]

  set voltage_file $out/$level.$net.voltage.csv
  set current_file $out/$level.$net.current.csv
  file delete $voltage_file $current_file
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file -enable_em -em_outfile $current_file

  # Worst instances
  # A tile is reported at one point, with the voltage of its supply pin.
  set file [open [need_file $voltage_file]]
  gets $file header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "cannot read the header '$header' of $voltage_file"
  }
  set worst_of {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {![string is double -strict $voltage] || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "cannot read the line '$line' of $voltage_file"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {![dict exists $worst_of $name] || $drop > [lindex [dict get $worst_of $name] 0]} {
      dict set worst_of $name [list $drop $x $y $layer]
    }
  }
  close $file
  if {[dict size $worst_of] == 0} {
    error "no instance pin in $voltage_file"
  }
  set ranked [lsort -real -decreasing -index 1 [lmap {name entry} $worst_of {list $name [lindex $entry 0]}]]
  lassign [lindex $ranked 0] name worst
  lassign [dict get $worst_of $name] - x y layer
  puts $figures "${net}_drop_v $worst"
  puts $report ""
  puts $report [format "%s: worst drop %.3f mV (%.4f %% of %.1f V) at %s %s um on %s, %s, over %d instances, %d sources" \
    $net [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $supply $x $y $layer [string map {\\ ""} $name] \
    [dict size $worst_of] [llength $points]]
  puts $report "  worst ten instances, fillers, taps and decaps left out"
  puts $report [format "  %-9s %10s %10s  %-5s  %-28s %s" "drop mV" "x um" "y um" layer cell instance]
  set shown 0
  foreach entry $ranked {
    lassign $entry name drop
    set master [[$block findInst $name] getMaster]
    if {[is_physical_only $master]} {
      continue
    }
    lassign [dict get $worst_of $name] - x y layer
    puts $report [format "  %-9.3f %10s %10s  %-5s  %-28s %s" [expr {1e3 * $drop}] $x $y $layer [$master getName] \
      [string map {\\ ""} $name]]
    if {[incr shown] == 10} {
      break
    }
  }

  # Largest currents
  set by_layer [read_currents $current_file]
  puts $report [format "  %-6s %21s %10s %10s    %-6s %21s %10s %10s" \
    layer "strap piece mA" "x um" "y um" vias "via array mA" "x um" "y um"]
  for {set index 1} {$index <= 9} {incr index} {
    set strap M$index
    set via M$index-M[expr {$index + 1}]
    set line [format "  %-6s" $strap]
    if {[dict exists $by_layer $strap]} {
      lassign [dict get $by_layer $strap] current x y
      append line [format " %21.4f %10s %10s" [expr {1e3 * $current}] $x $y]
    } else {
      append line [format " %21s %10s %10s" - - -]
    }
    if {[dict exists $by_layer $via]} {
      lassign [dict get $by_layer $via] current x y
      append line [format "    %-6s %21.4f %10s %10s" $via [expr {1e3 * $current}] $x $y]
    }
    puts $report $line
  }
}

close $figures
close $report
puts "ir report: $out/$level.rpt"
exit 0
