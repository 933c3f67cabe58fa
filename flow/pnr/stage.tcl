# Loading of a saved stage behind placement, with one corner or several

# Views of the cells, and at the top those of the tile, for each corner.
# Every threshold flavor is read so that a netlist with any mix links. With
# several corners each corner's views are read under its own name.
proc read_corner_liberty {corners} {
  set lib_dir $::platform_dir/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach at $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $at] : {}}]
    foreach flavor {RVT LVT SLVT} {
      foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                     SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
        read_liberty {*}$option $lib_dir/asap7sc7p5t_[string map [list % ${flavor}_$at] $group]
      }
    }
    if {[info exists ::env(TILE_VIEWS)]} {
      read_liberty {*}$option $::env(TILE_VIEWS)/rename_tile_$at.lib
    }
  }
}

# Views, database, constraints and wire values of a stage. Behind the clock
# tree the constraints are read with clock_tree_built set, so that the port
# budgets follow the tree ('at_mean_arrival'), and every clock is propagated.
proc load_stage {db corners tree_built} {
  read_corner_liberty $corners
  read_db $db
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  set_wire_values
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Supplies of every cell that a stage added
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Cell area by kind, for the hold-buffer share: hold repair names its cells
# hold*, and the tree's cells are clkbuf* and clkload*.
proc report_cell_shares {label} {
  set total 0.0
  set hold 0.0
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set total [expr {$total + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  puts [format "%s: %d cells, %.1f um2, hold buffers %.1f um2 (%.2f%%), SLVT %.2f%% of cells" \
    $label $cells $total $hold [expr {100 * $hold / $total}] [expr {100.0 * $slvt / $cells}]]
}

# Spread of the register clock latencies of each clock, at each corner
proc report_latency_spread {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {at pins} [::clock_arrival::sinks $name] {
      set values [dict values $pins]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "latency %s %s: %d registers, %.1f to %.1f ps, mean %.1f, spread %.1f" \
        $name $at [llength $values] $low $high $mean [expr {$high - $low}]]
    }
  }
}

# Moves the clock pins of the registers that match a pattern onto the net
# behind the first buffer of a clock port's tree, and removes the buffers
# that then drive nothing.
proc clock_from_root {port pattern} {
  set block [ord::get_db_block]
  set root ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set root [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$root eq ""} {
    error "clock_from_root: no buffer on $port"
  }
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  set moved 0
  set old_nets {}
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    set old [$clock getNet]
    if {$old eq $root} {
      continue
    }
    $clock disconnect
    $clock connect $root
    incr moved
    if {$old ne "NULL" && [$old getName] ni $old_nets} {
      lappend old_nets [$old getName]
    }
  }
  foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_buffers $net
    }
  }
  if {$moved == 0} {
    error "clock_from_root: no register of $pattern moved"
  }
  puts "clock_from_root: $moved registers of $pattern on [$root getName]"
}
