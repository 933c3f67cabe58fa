# Setup slack of the SLVT and LVT cells of both levels, by mode

source [file dirname [info script]]/../own/own.tcl

set out_dir [need_env OUT_DIR]
set step [need_env SLACK_STEP]
if {$step ni {alone flat report}} {
  error "SLACK_STEP must be alone, flat or report, not $step"
}
set modes {func capture shift}
set levels {rename_tile rename_top}
set bins {{below 0} {0-10} {10-20} {20-30} {30-50} {50-100} {100-200} {over 200} unconstrained}

proc flavor_of {master} {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return ""
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    return SL
  }
  if {[string match *_ASAP7_75t_L $master]} {
    return L
  }
  return ""
}

# Worst setup slack over a cell's outputs in ps, inf where no path is
# constrained, and whether a clock passes any of them
proc cell_figures {cell} {
  set worst inf
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clocked 1
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      if {![string match -nocase *inf* $slack]} {
        error "cannot read the slack '$slack' of [get_full_name $pin]"
      }
      continue
    }
    if {abs($slack) >= 1e20} {
      continue
    }
    if {$worst eq "inf" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $clocked]
}

proc write_rows {path rows} {
  set file [open $path.part w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  file rename -force $path.part $path
}

proc read_rows {path} {
  set rows {}
  foreach line [split [string trimright [read_text $path] \n] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "$path: cannot read '$line'"
    }
    lappend rows $fields
  }
  if {[llength $rows] == 0} {
    error "$path holds no cell"
  }
  return $rows
}

proc slack_min {first second} {
  if {$first eq "inf" || $first eq "-"} {
    return $second
  }
  if {$second eq "inf" || $second eq "-" || $first < $second} {
    return $first
  }
  return $second
}

proc bin_of {slack} {
  if {$slack eq "inf"} {
    return unconstrained
  }
  foreach {limit bin} {0 {below 0} 10 0-10 20 10-20 30 20-30 50 30-50 100 50-100 200 100-200} {
    if {$slack < $limit} {
      return $bin
    }
  }
  return {over 200}
}

proc slack_text {slack} {
  if {$slack in {inf -}} {
    return $slack
  }
  return [format %.1f $slack]
}

# Timing sessions
if {$step ne "report"} {
  set mode [need_env SIGNOFF_MODE]
  set corner [need_env CORNER]
  set started [clock milliseconds]
  if {$step eq "alone"} {
    load_timing rename_tile $corner [need_env SDC]
  } else {
    load_timing rename_top $corner [need_env SDC]
  }
  check_annotation "parasitics $step $mode $corner"
  if {$::own_failures > 0} {
    error "the $step view in $mode has nets without wires"
  }
  set loaded [clock milliseconds]
  puts [format "loaded %s %s %s in %.1f s" $step $mode $corner [expr {($loaded - $started) / 1000.0}]]
  report_worst_slack -max -digits 1

  # Cells by level: the tile's copies are named without their u_tile_k.
  if {$step eq "alone"} {
    set groups [list rename_tile "" [get_cells *]]
  } else {
    set top_cells {}
    foreach cell [get_cells *] {
      if {[get_property $cell ref_name] ne "rename_tile"} {
        lappend top_cells $cell
      }
    }
    set groups [list rename_top "" $top_cells]
    for {set tile 0} {$tile < 8} {incr tile} {
      lappend groups rename_tile u_tile_$tile/ [get_cells u_tile_$tile/*]
    }
  }

  set figures [dict create]
  foreach {level prefix cells} $groups {
    foreach cell $cells {
      set master [get_property $cell ref_name]
      set flavor [flavor_of $master]
      if {$flavor eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {$prefix ne ""} {
        if {[string first $prefix $name] != 0} {
          error "$name is not under $prefix"
        }
        set name [string range $name [string length $prefix] end]
      }
      lassign [cell_figures $cell] slack clocked
      set key [list $level $name]
      if {[dict exists $figures $key]} {
        lassign [dict get $figures $key] known_master - known_slack known_clocked
        if {$known_master ne $master} {
          error "$name is $known_master in one tile and $master in another"
        }
        set slack [slack_min $known_slack $slack]
        set clocked [expr {$clocked || $known_clocked}]
      }
      dict set figures $key [list $master $flavor $slack $clocked]
    }
  }

  foreach level $levels {
    set rows {}
    dict for {key value} $figures {
      lassign $key cell_level name
      if {$cell_level eq $level} {
        lassign $value master flavor slack clocked
        lappend rows [list $name $master $flavor [slack_text $slack] $clocked]
      }
    }
    if {[llength $rows] > 0} {
      set path $out_dir/raw/${step}_${level}_$mode.tsv
      file mkdir [file dirname $path]
      write_rows $path [lsort -index 0 $rows]
      puts "$path: [llength $rows] cells"
    }
  }
  puts [format "measured %s %s %s in %.1f s" $step $mode $corner [expr {([clock milliseconds] - $loaded) / 1000.0}]]
  exit 0
}

# Report
# A cell that carries a clock in any mode or view is left out of every
# mode. The forwarded scan clocks exist in shift alone, and their buffers
# would otherwise count as unconstrained data cells in func and capture.
proc bin_table {title columns} {
  puts "\n$title"
  set header [format %-14s bin]
  foreach {name counts} $columns {
    append header [format %12s $name]
  }
  puts $header
  foreach bin $::bins {
    set line [format %-14s $bin]
    foreach {name counts} $columns {
      append line [format %12d [expr {[dict exists $counts $bin] ? [dict get $counts $bin] : 0}]]
    }
    puts $line
  }
  set line [format %-14s total]
  foreach {name counts} $columns {
    append line [format %12d [tcl::mathop::+ 0 {*}[dict values $counts]]]
  }
  puts $line
}

foreach level $levels {
  set views [expr {$level eq "rename_tile" ? {alone flat} : {flat}}]
  set clock_cells [dict create]
  set per_mode [dict create]
  foreach mode $modes {
    foreach view $views {
      foreach row [read_rows $out_dir/raw/${view}_${level}_$mode.tsv] {
        lassign $row name master flavor slack clocked
        if {$clocked} {
          dict set clock_cells $name 1
        }
        dict set per_mode $mode $name $view $slack
        dict set per_mode $mode $name master $master
        dict set per_mode $mode $name flavor $flavor
      }
    }
  }

  set worst [dict create]
  set columns {}
  foreach mode $modes {
    set counts [dict create SL [dict create] L [dict create]]
    set rows {}
    dict for {name cell} [dict get $per_mode $mode] {
      if {[dict exists $clock_cells $name]} {
        continue
      }
      set view_slacks {}
      foreach view {alone flat} {
        if {[dict exists $cell $view]} {
          lappend view_slacks [dict get $cell $view]
        } elseif {$view in $views} {
          error "$name of $level has no $view figure in $mode"
        } else {
          lappend view_slacks -
        }
      }
      lassign $view_slacks alone flat
      set master [dict get $cell master]
      set flavor [dict get $cell flavor]
      set slack [slack_min $alone $flat]
      lappend rows [list $name $master $flavor [slack_text $alone] [slack_text $flat]]
      dict update counts $flavor flavor_counts {
        dict incr flavor_counts [bin_of $slack]
      }
      set known [expr {[dict exists $worst $name] ? [lindex [dict get $worst $name] 2] : ""}]
      if {$known eq "" || [slack_min $known $slack] ne $known} {
        dict set worst $name [list $master $flavor $slack $mode]
      }
    }
    set path $out_dir/slack_${level}_$mode.tsv
    write_rows $path [linsert [lsort -index 0 $rows] 0 {cell master flavor alone_ps flat_ps}]
    lappend columns "$mode SL" [dict get $counts SL] "$mode L" [dict get $counts L]
  }

  set counts [dict create SL [dict create] L [dict create]]
  set rows {}
  set above [dict create]
  dict for {name figure} $worst {
    lassign $figure master flavor slack mode
    dict update counts $flavor flavor_counts {
      dict incr flavor_counts [bin_of $slack]
    }
    lappend rows [list $name $master $flavor [slack_text $slack] $mode]
    foreach limit {20 30} {
      if {$slack eq "inf" || $slack > $limit} {
        dict incr above "$flavor $limit"
      }
    }
  }
  write_rows $out_dir/slack_${level}_worst.tsv [linsert [lsort -index 0 $rows] 0 {cell master flavor worst_ps mode}]
  lappend columns "worst SL" [dict get $counts SL] "worst L" [dict get $counts L]

  bin_table "$level: SLVT (SL) and LVT (L) cells by setup slack in ps, [dict size $clock_cells] clock cells left out" $columns
  foreach flavor {SL L} {
    foreach limit {20 30} {
      set count [expr {[dict exists $above "$flavor $limit"] ? [dict get $above "$flavor $limit"] : 0}]
      puts "$level $flavor cells with worst slack over $limit ps (unconstrained included): $count"
    }
  }
}
