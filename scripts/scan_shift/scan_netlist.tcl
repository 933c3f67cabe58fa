# Netlist, scan chains, capture map and mux watch of one DEF

set level $::env(SCAN_LEVEL)
set out_dir $::env(SCAN_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {$level eq "rename_top"} {
  read_lef $::env(SCAN_TILE_LEF)
}
read_def $::env(SCAN_DEF)

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "scan_netlist: DEF holds [$block getName], not $level"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/netlist.v

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [master_name $inst]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master_name $inst]]
}

proc is_tile {inst} {
  return [[$inst getMaster] isBlock]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc need_net {iterm what} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "scan_netlist: $what has no net"
  }
  return $net
}

# Verilog name of a net as the netlist writer spells it
proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# Source of a net, back through buffers and inverters
# The result is {kind item parity}, where kind is port (item {NAME BIT}, bit
# -1 for a scalar), const, flop, tile or other.
proc source_of {net} {
  set parity 0
  for {set step 0} {$step < 64} {incr step} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set name [$bterm getName]
          if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            return [list port [list $base $bit] $parity]
          }
          return [list port [list $name -1] $parity]
        }
      }
      return [list other undriven $parity]
    }
    set inst [$iterm getInst]
    set master [master_name $inst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      if {[is_inverter $inst]} {
        set parity [expr {!$parity}]
      }
      set net [need_net [$inst findITerm A] [$inst getName]/A]
    } elseif {[string match TIEHI* $master]} {
      return [list const 1 $parity]
    } elseif {[string match TIELO* $master]} {
      return [list const 0 $parity]
    } elseif {[is_scan_flop $inst] && [pin_name $iterm] eq "QN"} {
      return [list flop $inst $parity]
    } elseif {[is_tile $inst]} {
      return [list tile [list $inst [pin_name $iterm]] $parity]
    } else {
      return [list other [$inst getName] $parity]
    }
  }
  return [list other deep $parity]
}

# Clock mux of a flop, or "gated"
proc flop_domain {flop} {
  set net [need_net [$flop findITerm CLK] "[$flop getName]/CLK"]
  for {set step 0} {$step < 64} {incr step} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return "unclocked"
    }
    set inst [$iterm getInst]
    if {[string match ICG* [master_name $inst]]} {
      return "gated"
    }
    if {[string match *clock_mux.u_mux [$inst getName]]} {
      return [$inst getName]
    }
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      return "other"
    }
    set net [need_net [$inst findITerm A] [$inst getName]/A]
  }
  return "deep"
}

# Shift phase of a clock net
# The tile's own shift_clk port counts as phase 0.
proc phase_of {net} {
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "shift_clk" && !$inverted} {
          return 0
        }
      }
      error "scan_netlist: shift clock [$net getName] has no source"
    }
    set inst [$iterm getInst]
    # DEF names keep the escapes of their brackets.
    if {[regexp {g_phase\\?\[(\d)\\?\]} [$inst getName] -> phase] && !$inverted} {
      return $phase
    }
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      error "scan_netlist: shift clock passes [$inst getName]"
    }
    set net [need_net [$inst findITerm A] [$inst getName]/A]
  }
  error "scan_netlist: shift clock path too deep"
}

proc mux_phase {mux} {
  return [phase_of [need_net [$mux findITerm B1] [$mux getName]/B1]]
}

# Shift phase behind a clock gate
proc phase_of_gated {flop} {
  set net [need_net [$flop findITerm CLK] "[$flop getName]/CLK"]
  for {set step 0} {$step < 64} {incr step} {
    set inst [[driver $net] getInst]
    if {[string match *clock_mux.u_mux [$inst getName]]} {
      return [mux_phase $inst]
    }
    set pin [expr {[string match ICG* [master_name $inst]] ? "CLK" : "A"}]
    set net [need_net [$inst findITerm $pin] "[$inst getName]/$pin"]
  }
  error "scan_netlist: no clock mux behind [$flop getName]"
}

# Whether a flop's clock comes from a given mux
proc same_mux {flop mux} {
  set net [need_net [$flop findITerm CLK] "[$flop getName]/CLK"]
  for {set step 0} {$step < 64} {incr step} {
    set inst [[driver $net] getInst]
    if {[$inst getName] eq $mux} {
      return 1
    }
    if {[string match *clock_mux.u_mux [$inst getName]]} {
      return 0
    }
    set pin [expr {[string match ICG* [master_name $inst]] ? "CLK" : "A"}]
    set net [need_net [$inst findITerm $pin] "[$inst getName]/$pin"]
  }
  return 0
}

# Next elements of a chain, forward through buffers and inverters
proc chain_sinks {net} {
  set sinks {}
  set todo [list [list $net 0]]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend sinks [list port $index $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [pin_name $iterm]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend sinks [list flop $inst $parity]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend sinks [list latch $inst $parity]
      } elseif {[is_tile $inst] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend sinks [list tile [list $inst $index] $parity]
      } elseif {[is_buffer $inst] || [is_inverter $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend todo [list $next [expr {$parity ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  return $sinks
}

# Tile chain list and capture map, read at the top
proc read_tile_lists {dir} {
  set chains [open $dir/chains.txt]
  while {[gets $chains line] >= 0} {
    if {[regexp {^#} $line] || $line eq ""} {
      continue
    }
    lassign $line chain length parity latches phase
    set ::tile_chain($chain) [list $length $parity]
  }
  close $chains
  set ::tile_capture {}
  set capture [open $dir/capture.txt]
  while {[gets $capture line] >= 0} {
    if {[regexp {^#} $line] || $line eq ""} {
      continue
    }
    lappend ::tile_capture $line
  }
  close $capture
}

if {$level eq "rename_top"} {
  read_tile_lists $::env(SCAN_TILE_LISTS)
}

# Chain walk
# position(FLOP) holds the flop's chain, its place from scan_in, the parity
# from scan_in to its QN and its clock mux. tile_chain_at(TILE,INDEX) holds
# the top chain that passes a tile chain and the parity at the tile's pin.
set chain_count [expr {$level eq "rename_top" ? 94 : 10}]
set chains {}
set top_flops {}
set latch_total 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_netlist: no net on scan_in\[$chain\]"
  }
  set net [$bterm getNet]
  set parity 0
  set length 0
  set latches 0
  set phase ""
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      error "scan_netlist: chain $chain has [llength $sinks] successors after $length flops on [$net getName]"
    }
    lassign [lindex $sinks 0] kind item step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "flop"} {
      if {[info exists position($item)]} {
        error "scan_netlist: chain $chain meets [$item getName] a second time"
      }
      set parity [expr {!$parity}]
      set domain [flop_domain $item]
      set position($item) [list $chain $length $parity $domain]
      lappend top_flops $item
      if {$domain ne "gated" && [string match *clock_mux* $domain]} {
        set flop_phase [mux_phase [$block findInst $domain]]
      } else {
        set flop_phase [phase_of_gated $item]
      }
      if {$phase eq ""} {
        set phase $flop_phase
      } elseif {$phase != $flop_phase} {
        error "scan_netlist: chain $chain mixes shift phases $phase and $flop_phase"
      }
      incr length
      set net [need_net [$item findITerm QN] "[$item getName]/QN"]
    } elseif {$kind eq "latch"} {
      incr latches
      set net [need_net [$item findITerm Q] "[$item getName]/Q"]
    } elseif {$kind eq "tile"} {
      lassign $item tile index
      if {![info exists tile_chain($index)]} {
        error "scan_netlist: no tile chain $index"
      }
      if {$length > 0} {
        error "scan_netlist: chain $chain has top flops ahead of a tile"
      }
      lassign $tile_chain($index) tile_length tile_parity
      set tile_chain_at([$tile getName],$index) [list $chain $parity]
      set tile_phase [phase_of [need_net [$tile findITerm shift_clk] "[$tile getName]/shift_clk"]]
      if {$phase eq ""} {
        set phase $tile_phase
      }
      incr length $tile_length
      set parity [expr {$parity ^ $tile_parity}]
      set net [need_net [$tile findITerm "scan_out\[$index\]"] "[$tile getName]/scan_out\[$index\]"]
    } else {
      if {$item != $chain} {
        error "scan_netlist: scan_in\[$chain\] comes out on scan_out\[$item\]"
      }
      break
    }
    if {$length > 2000} {
      error "scan_netlist: chain $chain runs past 2000 flops"
    }
  }
  if {$length == 0} {
    error "scan_netlist: chain $chain holds no flop"
  }
  incr latch_total $latches
  lappend chains [list $chain $length $parity $latches $phase]
}

set file [open $out_dir/chains.txt w]
puts $file "# chain length parity latches phase"
foreach entry $chains {
  puts $file $entry
}
close $file

# Capture map
# A flop's capture is predicted when its D comes through buffers and
# inverters from a port, a tie cell or a scan flop clocked by the same mux,
# and no clock gate drives it. The columns are the chain, the position, the
# parity from QN to scan_out, the kind, the port name, two numbers (port bit,
# tie value, or source chain and position), the source flop's parity from
# scan_in and the parity from the source to QN.
set out_parity [dict create]
foreach entry $chains {
  dict set out_parity [lindex $entry 0] [lindex $entry 2]
}

set captures {}
set gated 0
foreach flop $top_flops {
  lassign $position($flop) chain index cumulative domain
  if {$domain eq "gated"} {
    incr gated
    continue
  }
  if {![string match *clock_mux* $domain]} {
    continue
  }
  set to_out [expr {[dict get $out_parity $chain] ^ $cumulative}]
  lassign [source_of [need_net [$flop findITerm D] "[$flop getName]/D"]] kind item parity
  set parity [expr {!$parity}]
  switch $kind {
    port {
      lassign $item name bit
      lappend captures [list $chain $index $to_out port $name $bit 0 0 $parity]
    }
    const {
      lappend captures [list $chain $index $to_out const - $item 0 0 $parity]
    }
    flop {
      lassign $position($item) source_chain source_index source_cumulative source_domain
      if {$source_domain eq $domain || ($source_domain eq "gated" && [same_mux $item $domain])} {
        lappend captures [list $chain $index $to_out flop - $source_chain $source_index $source_cumulative $parity]
      }
    }
  }
}

# Tile flops at the top
# A tile port is followed back through the top, and kept when it comes from
# a top port or a tie cell. A top flop behind it is left out, because it is
# clocked through another mux.
set tile_known 0
if {$level eq "rename_top"} {
  foreach inst [$block getInsts] {
    if {![is_tile $inst]} {
      continue
    }
    set tile [$inst getName]
    foreach line $tile_capture {
      lassign $line chain index to_out kind name first second source_cumulative parity
      lassign $tile_chain_at($tile,$chain) top_chain in_parity
      set to_out [expr {$to_out ^ $in_parity ^ [dict get $out_parity $top_chain] ^ [lindex $tile_chain($chain) 1]}]
      switch $kind {
        flop {
          lassign $tile_chain_at($tile,$first) source_chain source_parity
          lappend captures [list $top_chain $index $to_out flop - $source_chain $second \
            [expr {$source_cumulative ^ $source_parity}] $parity]
          incr tile_known
        }
        const {
          lappend captures [list $top_chain $index $to_out const - $first 0 0 $parity]
          incr tile_known
        }
        port {
          set pin [expr {$first < 0 ? $name : "$name\[$first\]"}]
          set iterm [$inst findITerm $pin]
          if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
          }
          lassign [source_of [$iterm getNet]] top_kind top_item top_parity
          set parity [expr {$parity ^ $top_parity}]
          if {$top_kind eq "port"} {
            lassign $top_item top_name top_bit
            lappend captures [list $top_chain $index $to_out port $top_name $top_bit 0 0 $parity]
            incr tile_known
          } elseif {$top_kind eq "const"} {
            lappend captures [list $top_chain $index $to_out const - $top_item 0 0 $parity]
            incr tile_known
          }
        }
      }
    }
  }
}

set file [open $out_dir/capture.txt w]
puts $file "# chain position to_out kind name first second source_parity parity"
foreach entry $captures {
  puts $file $entry
}
close $file

# Mux watch, bound into this level
set muxes {}
foreach inst [$block getInsts] {
  if {[string match *clock_mux.u_mux [$inst getName]]} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
      error "scan_netlist: [$inst getName] drives no net"
    }
    lappend muxes [verilog_name [$net getName]]
  }
}
if {[llength $muxes] == 0} {
  error "scan_netlist: no clock mux in $level"
}
set file [open $out_dir/watch.sv w]
puts $file "bind $level scan_clock_watch #(.CLOCKS([llength $muxes])) u_scan_clock_watch ("
puts $file "  .scan_en (scan_en),"
puts $file "  .clocks  (\{[join $muxes {, }]\})"
puts $file ");"
close $file

set total 0
foreach entry $chains {
  incr total [lindex $entry 1]
}
puts "scan_netlist: $level, [llength $chains] chains, $total flops, $latch_total lockup latches"
set in_tiles [expr {$level eq "rename_top" ? " ($tile_known in the tiles)" : ""}]
puts "scan_netlist: [llength $captures] capture values known$in_tiles, $gated flops of this level behind clock gates"
puts "scan_netlist: [llength $muxes] clock muxes watched"
