# Forwarded shift clocks against their phase's registers, and the slack of
# every scan port, in shift at one corner

source [file dirname [info script]]/own.tcl

set corner [need_env CORNER]
set sdc [need_env TOP_SDC]
set flat [expr {[need_env FLAT] eq "1"}]
if {[need_env SIGNOFF_MODE] ne "shift"} {
  error "scan_clocks.tcl times shift mode only"
}

# The whole block flat, or the routed top on the tile's view of the corner
if {$flat} {
  load_timing rename_top $corner $sdc
  check_annotation "parasitics shift $corner"
} else {
  read_cell_liberty $corner
  read_liberty [need_file [need_env TILE_VIEWS]/rename_tile_$corner.lib]
  read_layout [need_env LAYOUT] rename_top
  read_spef [need_file [need_env TOP_SPEF]]
  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]
  read_spef [need_file [need_env TOP_SPEF]]
}
set view [expr {$flat ? "flat" : "views"}]

# Early and late rising arrival at a pin, from the phase's ideal edge
proc rise_latency {pin edge} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
  }
  return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Latencies, by phase
# A register's latency is the middle of its early and late arrival. In the
# views the tiles are blocks, so their clock pins stand for their registers.
foreach phase {0 1 2 3} {
  set edge [expr {1250.0 * $phase}]
  lassign [rise_latency [get_ports "scan_clk\[$phase\]"] $edge] pin_early pin_late
  puts [format "latency %s shift_clk_%d scan_clk\[%d\]: early %.1f, late %.1f ps" \
    $view $phase $phase $pin_early $pin_late]

  array unset groups
  foreach pin [all_registers -rise_clock shift_clk_$phase -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "rename_tile"} {
      # The tile's other clock pins are held low in shift.
      if {[get_property $pin lib_pin_name] ne "shift_clk"} {
        continue
      }
      set group [get_full_name $cell]/pin
    } elseif {[regexp {^(u_tile_\d+)/} $name -> tile]} {
      set group $tile
    } else {
      set group top
    }
    lappend groups($group) [rise_latency $pin $edge]
  }
  if {[array size groups] == 0} {
    error "shift_clk_$phase reaches no register"
  }
  foreach group [lsort [array names groups]] {
    set middles [lmap pair $groups($group) {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
    set earliest [tcl::mathfunc::min {*}[lmap pair $groups($group) {lindex $pair 0}]]
    set latest [tcl::mathfunc::max {*}[lmap pair $groups($group) {lindex $pair 1}]]
    set average [mean $middles]
    puts [format "latency %s shift_clk_%d %s: %d registers, middle %.1f to %.1f, mean %.1f ps, earliest %.1f, latest %.1f, pin minus mean %.1f" \
      $view $phase $group [llength $middles] [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
      $average $earliest $latest [expr {($pin_early + $pin_late) / 2 - $average}]]
  }
}

# Slack of every scan port
proc port_slack {way direction port} {
  set paths [find_timing_paths $direction $port -path_delay $way]
  if {[llength $paths] == 0} {
    error "no $way path [expr {$direction eq "-from" ? "from" : "to"}] [get_full_name $port]"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

array set worst {}
foreach port [concat [get_ports scan_in*] [get_ports scan_out*]] {
  set name [get_full_name $port]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain]} {
    error "cannot read the scan port $name"
  }
  set direction [expr {$kind eq "in" ? "-from" : "-to"}]
  set phase [expr {$chain < 14 ? 0 : (($chain - 14) / 10) % 4}]
  set setup [port_slack max $direction $port]
  set hold [port_slack min $direction $port]
  puts [format "port %s %s phase %d: setup %.1f ps, hold %.1f ps" $view $name $phase $setup $hold]
  foreach {check slack} [list setup $setup hold $hold] {
    set key "$kind,$phase,$check"
    if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
      set worst($key) [list $slack $name]
    }
  }
}

foreach phase {0 1 2 3} {
  foreach kind {in out} {
    lassign $worst($kind,$phase,setup) setup setup_port
    lassign $worst($kind,$phase,hold) hold hold_port
    puts [format "worst %s %s scan_%s phase %d: setup %.1f ps (%s), hold %.1f ps (%s)" \
      $view $corner $kind $phase $setup $setup_port $hold $hold_port]
  }
}
