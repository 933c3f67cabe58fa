# Procs common to the project's own sign-off checks

set own_failures 0
set own_items 0
set own_estimated [expr {[info exists ::env(ESTIMATED)] && $::env(ESTIMATED) eq "1"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc read_text {path} {
  set file [open [need_file $path]]
  set text [read $file]
  close $file
  return $text
}

# One line an item. An estimated run never passes.
proc verdict {ok item figure limit} {
  incr ::own_items
  if {!$ok} {
    set word FAIL
    incr ::own_failures
  } elseif {$::own_estimated} {
    set word ESTIMATED
  } else {
    set word PASS
  }
  puts [format "%-9s %-34s %s (limit %s)" $word $item $figure $limit]
}

proc finish {check} {
  if {$::own_items == 0} {
    puts "$check: FAIL, no item was judged"
    exit 1
  }
  if {$::own_failures > 0} {
    puts "$check: FAIL, $::own_failures of $::own_items items"
    exit 1
  }
  if {$::own_estimated} {
    puts "$check: ESTIMATED, $::own_items items on estimated parasitics, which never pass"
    exit 1
  }
  puts "$check: PASS, $::own_items items"
  exit 0
}

# Cell views
proc read_cell_lefs {} {
  read_lef [need_file $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    read_lef [need_file $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
}

proc read_cell_liberty {corner} {
  if {$corner ni {SS FF TT}} {
    error "unknown corner $corner"
  }
  set lib_dir $::platform_dir/lib/NLDM
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
      read_liberty [need_file $lib_dir/asap7sc7p5t_[string map [list % ${flavor}_$corner] $group]]
    }
  }
}

# A saved layout: the router's database, or a DEF with the LEFs (and the
# tile's abstract for the top)
proc read_layout {path level} {
  need_file $path
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_cell_lefs
    if {$level eq "rename_top"} {
      read_lef [need_file [need_env TILE_LEF]]
    }
    read_def $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "$path does not hold $level"
  }
  return $block
}

proc is_physical_only {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match TAPCELL* $name] || [string match FILLER* $name]
                || [string match DECAP* $name]}]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDefUnits]}]
}

# Timing view of a level from netlists and SPEF, one corner a session. At
# the top the tile netlist is read under every u_tile_k, so the whole block
# is timed flat with the top's constraints alone.
proc read_parasitics {level} {
  if {$level eq "rename_top"} {
    for {set tile 0} {$tile < 8} {incr tile} {
      set cell [get_cells -quiet u_tile_$tile]
      if {[llength $cell] != 1 || [get_property $cell ref_name] ne "rename_tile"} {
        error "rename_top has no tile u_tile_$tile"
      }
      read_spef -path u_tile_$tile [need_file [need_env TILE_SPEF]]
    }
    read_spef [need_file [need_env TOP_SPEF]]
  } else {
    read_spef [need_file [need_env TILE_SPEF]]
  }
}

proc load_timing {level corner sdc} {
  read_cell_liberty $corner
  read_verilog [need_file [need_env TILE_NETLIST]]
  if {$level eq "rename_top"} {
    read_verilog [need_file [need_env TOP_NETLIST]]
    link_design -hier rename_top
  } else {
    link_design rename_tile
  }

  # The SDC's port budgets follow the tree's mean arrival, so the wires are
  # read before it. Its set_load calls are only timed right once the SPEF is
  # read again.
  read_parasitics $level
  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]
  read_parasitics $level
}

# Every driver with a load must carry wires from the SPEF. Tie cells are
# left out, because their constant nets have no timing.
proc check_annotation {item} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  set section ""
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match "Found * unannotated*" $name]} {
      set section [expr {[string match "*partially*" $name] ? "partial" : "none"}]
      continue
    }
    if {$name eq "" || $section ne "none" || [string match {\[*} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {$pin eq ""} {
      error "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare $name
    }
  }
  verdict [expr {[llength $bare] == 0 && $partial == 0}] $item \
    "[llength $bare] loaded drivers without wires ([expr {$unannotated - [llength $bare]}] ties and unloaded ones left out), $partial with part of their wires" \
    "0 drivers"
  if {[llength $bare] > 0} {
    puts "  first of them: [lrange $bare 0 4]"
  }
}
