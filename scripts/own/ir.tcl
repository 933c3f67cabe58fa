# Procs of the static IR drop check and reports

set supply 0.7

# The kit's wire values stop at M7, and the grid above it cannot be solved
# without them. M8 and M9 take 0.4 ohm a square, as in the sign-off
# command's run, which lies above the 0.34 and 0.36 of the kit's
# extraction rules.
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 1.0e-2
  set_layer_rc -layer M9 -resistance 1.0e-2
}

# Shift activity: each scan flop and lockup latch output toggles once per
# period of its shift clock. The divider on test_clk and the other logic
# follow from that by propagation.
proc set_shift_activity {} {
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
  return $toggling
}

proc group_power {report group} {
  if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-0-9.e+\]+)" $report -> watts]} {
    error "cannot read the $group power from report_power"
  }
  return $watts
}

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

# One source file of a net, a line a point
proc write_sources {file_name points voltage} {
  if {[llength $points] == 0} {
    error "no source point in $file_name"
  }
  set file [open $file_name w]
  foreach point $points {
    lassign $point x y
    puts $file [format "%.3f, %.3f, 1.0, %.3f" $x $y $voltage]
  }
  close $file
}

# Largest currents
# The solver's file gives each wire piece by its two end nodes, each with
# its layer, and its current. A piece between two layers is a via array.
# The result holds the largest current of each layer and of each via layer
# pair, with the place of its first end.
proc read_currents {file_name} {
  set file [open [need_file $file_name]]
  gets $file header
  if {![string match "Node0 Layer,*,Current" $header]} {
    error "cannot read the header '$header' of $file_name"
  }
  set by_layer {}
  set pieces 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {![string is double -strict $current] || ![string is double -strict $x0] || ![string is double -strict $y1]} {
      error "cannot read the line '$line' of $file_name"
    }
    set current [expr {abs($current)}]
    set key [expr {$layer0 eq $layer1 ? $layer0 : "$layer0-$layer1"}]
    if {![dict exists $by_layer $key] || $current > [lindex [dict get $by_layer $key] 0]} {
      dict set by_layer $key [list $current $x0 $y0]
    }
    incr pieces
  }
  close $file
  if {$pieces == 0} {
    error "no wire piece in $file_name"
  }
  return $by_layer
}
