# Holds a floorplan or placed DEF to the floorplan and scan targets

set failures 0
set results {}

proc result {item ok text} {
  lappend ::results [list $item [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Targets
set utilization_target 0.62
set utilization_tolerance 0.01
set aspect_target 1.8
set aspect_tolerance 0.02
set max_channel 10.0
set max_chain 800
set chains(rename_tile) 10
set chains(rename_top) 14
set top_layer(rename_tile) M6
set top_layer(rename_top) M7
set top_supply_layer(rename_tile) M6
set top_supply_layer(rename_top) M9
set max_slvt_share 0.25

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 0
  }
  return $number
}

# Loading
proc load_views {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  if {$::level eq "rename_top"} {
    read_lef [need_file [need_env CHECK_TILE_LEF]]
  }
  read_def [need_file $::def_file]
  set ::block [ord::get_db_block]
  if {$::block eq "NULL" || [$::block getName] ne $::level} {
    error "$::def_file does not hold $::level"
  }
  set ::dbu [$::block getDefUnits]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match TAPCELL* [$master getName]]
                || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]}]
}

proc core_box {} {
  set rows [$::block getRows]
  if {[llength $rows] == 0} {
    error "no rows in $::def_file"
  }
  set box [[lindex $rows 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Outline and utilization
proc check_outline {} {
  set die [$::block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  lassign [core_box] x0 y0 x1 y1
  set core_width [um [expr {$x1 - $x0}]]
  set core_height [um [expr {$y1 - $y0}]]
  set core_area [expr {$core_width * $core_height}]

  set cell_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$cell_area / $core_area}]
  set text [format "die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, utilization %.2f%%" \
    $width $height $core_width $core_height $cell_area [expr {100 * $utilization}]]

  if {$::level eq "rename_tile"} {
    foreach {name ratio} [list outline [expr {$height / $width}] core [expr {$core_height / $core_width}]] {
      result "aspect $name" [expr {abs($ratio / $::aspect_target - 1) <= $::aspect_tolerance}] \
        [format "height over width %.3f, target %.1f within %.0f%%" $ratio $::aspect_target [expr {100 * $::aspect_tolerance}]]
    }
    if {$::stage eq "floorplan"} {
      result utilization [expr {abs($utilization - $::utilization_target) <= $::utilization_tolerance}] $text
    } else {
      result utilization 1 "$text (placed, not held to the floorplan target)"
    }
  } else {
    result utilization 1 $text
  }
}

# Pins
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE" || [$bpin getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[$box getTechLayer] getName]
      set die [$::block getDieArea]
      set edge ""
      if {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      }
      return [list $x $y $layer $edge]
    }
  }
  return ""
}

# Checks that the named pins lie on one edge, in order, within an optional
# span along the edge, and on allowed layers. Returns the names it saw.
proc check_pin_group {item names edge {low ""} {high ""}} {
  set problems {}
  set previous ""
  foreach name $names {
    set place [pin_place $name]
    if {$place eq ""} {
      lappend problems "$name missing or unplaced"
      continue
    }
    lassign $place x y layer side
    if {$side ne $edge} {
      lappend problems "$name on the [expr {$side eq "" ? "inside" : $side}] edge"
      continue
    }
    if {[layer_number $layer] < 1 || [layer_number $layer] > [layer_number $::top_layer($::level)]} {
      lappend problems "$name on $layer"
    }
    set along [expr {$edge in {south north} ? $x : $y}]
    if {$low ne "" && ($along < $low || $along > $high)} {
      lappend problems [format "%s at %.3f um, outside %.3f to %.3f" $name [um $along] [um $low] [um $high]]
    }
    if {$previous ne "" && $along <= $previous} {
      lappend problems [format "%s at %.3f um out of order" $name [um $along]]
    }
    set previous $along
  }
  result $item [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 4] {; }]" : "[llength $names] pins in order on the $edge edge"}]
  return $names
}

proc check_unlisted {listed} {
  set known [dict create]
  foreach name $listed {
    dict set known $name 1
  }
  set extra {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $known [$bterm getName]]} {
      lappend extra [$bterm getName]
    }
  }
  result "pins listed" [expr {[llength $extra] == 0}] \
    [expr {[llength $extra] ? "not in the pin order: [join [lrange $extra 0 9] { }]" : "every signal port is in the pin order"}]
}

proc check_tile_pins {} {
  set listed [check_pin_group "pins south" [tile_south_order] south]
  lappend listed {*}[check_pin_group "pins west" [tile_west_order] west]
  lappend listed {*}[check_pin_group "pins east" [tile_east_order] east]
  check_unlisted $listed

  set problems {}
  foreach west [tile_west_order] east [tile_east_order] {
    set a [pin_place $west]
    set b [pin_place $east]
    if {$a ne "" && $b ne "" && [lindex $a 1] != [lindex $b 1]} {
      lappend problems "$west and $east at different heights"
    }
  }
  result "ring heights" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "ring pins level across the tile"}]
}

# Tiles of the top, by the cluster number tied to their cluster_id pins
proc tie_value {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[$net getSigType] eq "POWER"} {
    return 1
  }
  if {[$net getSigType] eq "GROUND"} {
    return 0
  }
  foreach other [$net getITerms] {
    set master [[$other getInst] getMaster]
    if {[$other isOutputSignal]} {
      if {[string match TIEHI* [$master getName]]} {
        return 1
      }
      if {[string match TIELO* [$master getName]]} {
        return 0
      }
    }
  }
  return ""
}

proc tile_cluster {inst} {
  set value 0
  for {set bit 0} {$bit < 3} {incr bit} {
    set iterm [$inst findITerm "cluster_id\[$bit\]"]
    if {$iterm eq "NULL"} {
      return ""
    }
    set tie [tie_value $iterm]
    if {$tie eq ""} {
      return ""
    }
    set value [expr {$value | ($tie << $bit)}]
  }
  return $value
}

proc top_tiles {} {
  set tiles {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "rename_tile"} {
      lappend tiles $inst
    }
  }
  return $tiles
}

proc check_tiles {} {
  set tiles [top_tiles]
  result "tile count" [expr {[llength $tiles] == 8}] "[llength $tiles] instances of rename_tile"
  if {[llength $tiles] != 8} {
    return {}
  }

  set placed {}
  set problems {}
  foreach inst $tiles {
    set box [$inst getBBox]
    set cluster [tile_cluster $inst]
    if {$cluster eq ""} {
      lappend problems "[$inst getName] has no tied cluster_id"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is not placed"
    }
    if {[$inst getOrient] ne "R0"} {
      lappend problems "[$inst getName] turned [$inst getOrient]"
    }
    lappend placed [list [$box xMin] $inst $cluster]
  }
  set placed [lsort -integer -index 0 $placed]

  set row_y [[[lindex $placed 0 1] getBBox] yMin]
  set widest 0.0
  set narrowest 1e9
  set index 0
  set previous ""
  foreach entry $placed {
    lassign $entry x inst cluster
    set box [$inst getBBox]
    if {$cluster ne $index} {
      lappend problems "[$inst getName] (cluster $cluster) is tile $index from the west"
    }
    if {[$box yMin] != $row_y} {
      lappend problems "[$inst getName] is out of the row"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      set widest [expr {max($widest, $channel)}]
      set narrowest [expr {min($narrowest, $channel)}]
    }
    set previous $inst
    incr index
  }
  result "tile row" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "8 tiles in one row, R0, cluster 0 at the west"}]
  result channels [expr {$widest <= $::max_channel && $narrowest > 0}] \
    [format "channels %.3f to %.3f um, limit %.1f um" $narrowest $widest $::max_channel]

  # Keep-outs: the top's own cells stay in the spine, off the tiles and channels
  set die [$::block getDieArea]
  set spine_top $row_y
  set stray 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    if {[[$inst getBBox] yMax] > $spine_top} {
      incr stray
    }
  }
  result "keep-out" [expr {$stray == 0}] "$stray cells above the spine"
  return [lmap entry $placed {lindex $entry 1}]
}

proc check_top_pins {tiles} {
  if {[llength $tiles] != 8} {
    result "pins south" 0 "tile positions unknown"
    return
  }
  set listed {}
  set spans {}
  foreach inst $tiles {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
  for {set cluster 0} {$cluster < 8} {incr cluster} {
    lassign [lindex $spans $cluster] low high
    lappend listed {*}[check_pin_group "pins cluster $cluster" [top_cluster_order $cluster] south $low $high]
  }
  set low [lindex $spans 3 0]
  set high [lindex $spans 4 1]
  lappend listed {*}[check_pin_group "pins centre" [top_centre_order] south $low $high]
  check_unlisted $listed
}

# Routing layers
proc check_layers {} {
  set limit [layer_number $::top_layer($::level)]
  set supply_limit [layer_number $::top_supply_layer($::level)]
  set problems {}

  foreach net [$::block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[layer_number [$layer getName]] > ($supply ? $supply_limit : $limit)} {
          lappend problems "[$net getName] has a strap on [$layer getName]"
          break
        }
      }
    }
  }
  if {$::level eq "rename_tile"} {
    foreach bterm [$::block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }

  # The flow's own settings
  set settings [interp create -safe]
  $settings invokehidden source [need_file [need_env FLOW_DIR]/$::level.tcl]
  foreach kind {signal clock} {
    if {![$settings eval info exists ${kind}_layers] ||
        ![regexp {^M(\d+)-M(\d+)$} [$settings eval set ${kind}_layers] -> low high]} {
      lappend problems "no ${kind}_layers range in $::level.tcl"
    } elseif {$low < 1 || $high > $limit} {
      lappend problems "flow routes $kind nets on M$low to M$high"
    }
  }
  interp delete $settings

  if {[info exists ::env(CHECK_GUIDES)] && $::env(CHECK_GUIDES) ne ""} {
    set guides [open [need_file $::env(CHECK_GUIDES)]]
    set high 0
    while {[gets $guides line] >= 0} {
      if {[regexp {^-?\d+ -?\d+ -?\d+ -?\d+ M(\d+)$} $line -> number]} {
        set high [expr {max($high, $number)}]
      }
    }
    close $guides
    if {$high == 0} {
      lappend problems "no guides read from $::env(CHECK_GUIDES)"
    } elseif {$high > $limit} {
      lappend problems "global route uses M$high"
    }
  }
  result "routing layers" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "signal pins, settings and guides within M1 to M$limit, supplies up to M$supply_limit"}]
}

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc clock_domain {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "cell [$inst getName]"
    }
  }
  return unclocked
}

# Every chain successor of a net: scan inputs, lockup latches and scan
# output ports, through buffers and inverters
proc successors {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_buffer $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc check_chains {} {
  set expected $::chains($::level)
  set on_chain [dict create]
  set problems {}
  set longest 0
  set lockups 0
  set sync_ends 0

  for {set chain 0} {$chain < $expected} {incr chain} {
    set bterm [$::block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] drives nothing"
      continue
    }
    set net [$bterm getNet]
    set flops 0
    set domain ""
    set latch_domain ""
    set last ""
    set ended 0
    while {1} {
      set next [successors $net]
      if {[llength $next] != 1} {
        lappend problems "chain $chain forks or breaks after $flops flops ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends on [$object getName]"
        }
        set ended 1
        break
      }
      if {[dict exists $on_chain $object]} {
        lappend problems "[$object getName] is on two chains or a loop"
        break
      }
      dict set on_chain $object $chain
      set here [clock_domain [[$object findITerm CLK] getNet]]
      if {$kind eq "latch"} {
        if {$here ne $domain} {
          lappend problems "chain $chain lockup [$object getName] is not on the launching clock"
        }
        set latch_domain $here
        incr lockups
        set net [[$object findITerm Q] getNet]
      } else {
        if {$domain ne "" && $here ne $domain && $latch_domain ne $domain} {
          lappend problems "chain $chain passes from $domain to $here at [$object getName] without a lockup latch"
        }
        set latch_domain ""
        set domain $here
        set last $object
        incr flops
        set net [[$object findITerm QN] getNet]
      }
      if {$net eq "NULL"} {
        lappend problems "chain $chain breaks at [$object getName]"
        break
      }
    }
    if {$ended && $last ne "" && [string match *first_stage* [$last getName]]} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
      incr sync_ends
    }
    if {$flops > $::max_chain} {
      lappend problems "chain $chain has $flops flops"
    }
    set longest [expr {max($longest, $flops)}]
  }

  set loose 0
  set plain 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] && ![dict exists $on_chain $inst]} {
      incr loose
    }
    if {[regexp {^DFF} $name] && ![string match DFFASRHQN* $name]} {
      incr plain
    }
  }
  if {$loose} {
    lappend problems "$loose scan flops on no chain"
  }
  if {$plain} {
    lappend problems "$plain flops without scan"
  }
  result "scan chains" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] faults: [join [lrange $problems 0 4] {; }]" : \
      "$expected chains, longest $longest flops (limit $::max_chain), $lockups lockup latches"}]
}

# Every SE pin of a scan flop or clock gate hangs on scan_en through
# buffers, or through inverters in pairs, which repairs may use as buffers.
proc check_scan_enable {} {
  set enable [$::block findBTerm scan_en]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    result "scan enable" 0 "no scan_en net"
    return
  }
  set reached [dict create]
  set inverted 0
  set largest 0
  set queue [list [list [$enable getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    set largest [expr {max($largest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SE" && [regexp {^(SDFH|ICG)} $master]} {
        dict set reached $inst 1
        if {$parity} {
          incr inverted
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {[regexp {INV} $master] ? !$parity : $parity}]]
        }
      }
    }
  }
  set missing 0
  set gates_missing 0
  set gates 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $reached $inst]} {
      incr missing
    }
    if {[string match ICG* $master]} {
      incr gates
      if {![dict exists $reached $inst]} {
        incr gates_missing
      }
    }
  }
  result "scan enable" [expr {$missing == 0 && $gates_missing == 0 && $inverted == 0}] \
    "$missing scan flops and $gates_missing of $gates clock gates off the scan_en tree, $inverted inverted, largest fanout $largest"
}

proc check_placed {} {
  set unplaced 0
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      incr unplaced
    }
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  result placement [expr {$unplaced == 0}] "$unplaced cells unplaced"
  set share [expr {$cells ? double($slvt) / $cells : 0}]
  result "slvt share" [expr {$share <= $::max_slvt_share}] \
    [format "%d of %d cells (%.1f%%, limit %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $::max_slvt_share}]]
}

# Main, with its inputs from the environment
if {[catch {
  set level [need_env CHECK_LEVEL]
  set def_file [need_env CHECK_DEF]
  set stage [need_env CHECK_STAGE]
  if {$level ni {rename_tile rename_top} || $stage ni {floorplan placed}} {
    error "unknown level $level or stage $stage"
  }
  source [need_file [need_env FLOW_DIR]/pin_order.tcl]
  load_views

  check_outline
  check_layers
  if {$level eq "rename_tile"} {
    check_tile_pins
  } else {
    check_top_pins [check_tiles]
  }
  if {$stage eq "placed"} {
    check_placed
    check_chains
    check_scan_enable
  }
} message]} {
  puts "check_layout: $message"
  puts $::errorInfo
  puts "check_layout: FAIL (could not run)"
  exit 1
}

puts "check_layout: $level $stage [file tail $def_file]"
foreach entry $results {
  lassign $entry item verdict text
  puts [format "  %-16s %-5s %s" $item $verdict $text]
}
if {$failures} {
  puts "check_layout: FAIL ($failures items)"
  exit 1
}
puts "check_layout: PASS"
exit 0
