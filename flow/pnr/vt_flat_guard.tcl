# Flat guard of the threshold-voltage recovery, in one mode at one corner
# The whole block is timed flat, the tile's netlist under every u_tile_k,
# with the top's constraints in that mode. Without SWAPS the endpoints near
# the guard are listed as the baseline. With SWAPS every endpoint that fell
# below the guard, or below its baseline where that was lower, is traced,
# and the level's swapped cells on or beside its worst path are written to
# the held list for the next round.

source $::env(FLOW_DIR)/../../scripts/own/own.tcl

set corner [need_env CORNER]
set mode [need_env SIGNOFF_MODE]
set level [need_env LEVEL]
set output [need_env OUTPUT]
load_timing rename_top $corner [need_env TOP_SDC]
check_annotation "flat parasitics $mode $corner"
if {$own_failures} {
  error "flat guard: the flat view lacks parasitics"
}

# Setup is judged at the slow corner, hold at both.
set ways [expr {$corner eq "SS" ? {max min} : {min}}]
set baseline_bound [dict create max 50.0 min 30.0]

# Endpoints with a slack under a bound, in ps, by name. The pin objects are
# kept by name too, since some flat names do not look up again.
proc endpoints_under {way bound} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $way -slack_max $bound \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set object [[$path_end path] pin]
    set pin [get_full_name $object]
    set value [expr {[$path_end slack] * 1e12}]
    if {![dict exists $found $pin] || [dict get $found $pin] > $value} {
      dict set found $pin $value
      set ::pin_object($pin) $object
    }
  }
  return $found
}

if {![info exists ::env(SWAPS)] || $::env(SWAPS) eq ""} {
  set file [open $output w]
  foreach way $ways {
    set found [endpoints_under $way [dict get $baseline_bound $way]]
    dict for {pin value} $found {
      puts $file "$way $mode $corner $pin $value"
    }
    puts "flat guard: [dict size $found] endpoints under [dict get $baseline_bound $way] ps ($way, $mode, $corner)"
  }
  close $file
  exit 0
}

# Baseline and swaps of this round
set guard [expr {double([read_text [need_env GUARD_FILE]])}]
set limits [dict create max $guard min 15.0]
set before [dict create]
foreach line [split [read_text [need_env BASELINE]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line way in at pin value
  if {$in eq $mode && $at eq $corner} {
    dict set before $way $pin $value
  }
}
set swapped [dict create]
foreach line [split [read_text [need_env SWAPS]] \n] {
  if {$line ne ""} {
    dict set swapped [lindex $line 0] 1
  }
}

# The level's name of a flat instance, or "" for an instance of the other level
proc level_name {instance} {
  set name [get_full_name $instance]
  if {[regexp {^u_tile_[0-7]/(.*)$} $name -> inner]} {
    return [expr {$::level eq "rename_tile" ? $inner : ""}]
  }
  return [expr {$::level eq "rename_top" ? $name : ""}]
}

# Swapped cells on the worst path to a pin, those that its nets drive,
# since their input load moved with their flavor, and for setup
# every swapped cell of the endpoint's fan-in cone. Holding only the path
# took four rounds on the tile, each finding the next path of one cone.
proc swapped_near {pin way} {
  set found {}
  set target $::pin_object($pin)
  if {$way eq "max"} {
    set swapped_in_cone 0
    foreach cell [get_fanin -to $target -flat -only_cells] {
      set name [level_name $cell]
      if {$name eq "" || $name in $found} {
        continue
      }
      lappend found $name
      if {[dict exists $::swapped $name]} {
        incr swapped_in_cone
      }
    }
    if {!$swapped_in_cone} {
      set found {}
    }
  }
  set path_ends [find_timing_paths -path_delay $way -to $target -group_path_count 1]
  if {$path_ends eq ""} {
    error "flat guard: no path to $pin"
  }
  set path_pins {}
  foreach path_end $path_ends {
    lappend path_pins {*}[[$path_end path] pins]
  }
  foreach path_pin $path_pins {
    # The pin's cell, and every cell one wire on, across the levels' edge
    set cells [get_cells -quiet -of_objects $path_pin]
    lappend cells {*}[get_fanout -from $path_pin -flat -only_cells -pin_levels 1]
    foreach cell $cells {
      set name [level_name $cell]
      if {$name ne "" && [dict exists $::swapped $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

set offenders 0
set held {}
foreach way $ways {
  set limit [dict get $limits $way]
  set after [endpoints_under $way $limit]
  dict for {pin value} $after {
    set was [expr {[dict exists $before $way $pin] ? [dict get $before $way $pin] : 1e6}]
    if {$value >= min($limit, $was) - 1e-3} {
      continue
    }
    incr offenders
    set near [swapped_near $pin $way]
    puts [format "flat guard: %s %s %s %s %.3f ps, before %s, swapped near: %s" \
      $way $mode $corner $pin $value [expr {$was > 1e5 ? "over the bound" : [format %.3f $was]}] $near]
    if {![llength $near]} {
      error "flat guard: no swapped cell of $level lies on or beside the path to $pin"
    }
    foreach name $near {
      if {$name ni $held} {
        lappend held $name
      }
    }
  }
}

set file [open $output w]
foreach name $held {
  puts $file $name
}
close $file
puts "flat guard: $offenders endpoints below the guard in $mode at $corner, [llength $held] swapped cells to hold"
