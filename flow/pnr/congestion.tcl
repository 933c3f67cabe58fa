# Congestion maps
# Each gcell's demand over capacity on M4, on M6 and on its worst layer is
# written as one matrix each, with -1 for gcells inside a tile. The spine's
# overflow on M4 and M6 is summed over the gcells below the tiles.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]

set spine_top [[$block getDieArea] yMax]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

proc in_tile {x y} {
  foreach box $::tile_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers $name [$tech findLayer $name]
}

set map [open $::env(BUILD)/4_groute_congestion.map w]
puts $map "gcells [llength $xs] [llength $ys]"
foreach shown {M4 M6 worst} {
  set overflow 0
  puts $map "layer $shown"
  for {set row [expr {[llength $ys] - 1}]} {$row >= 0} {incr row -1} {
    set y [lindex $ys $row]
    set values {}
    for {set column 0} {$column < [llength $xs]} {incr column} {
      if {[in_tile [lindex $xs $column] $y]} {
        lappend values -1
        continue
      }
      set ratio 0.0
      foreach {name layer} $layers {
        if {$shown ne "worst" && $name ne $shown} {
          continue
        }
        set capacity [$grid getCapacity $layer $column $row]
        set usage [$grid getUsage $layer $column $row]
        if {$capacity > 0} {
          set ratio [expr {max($ratio, $usage / $capacity)}]
        } elseif {$usage > 0} {
          set ratio 2.0
        }
        if {$shown ne "worst" && $y < $spine_top && $usage > $capacity} {
          set overflow [expr {$overflow + $usage - $capacity}]
        }
      }
      lappend values [format %.2f $ratio]
    }
    puts $map $values
  }
  if {$shown ne "worst"} {
    puts [format "spine overflow %s: %d tracks" $shown [expr {int($overflow)}]]
  }
}
close $map
