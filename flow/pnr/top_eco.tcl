# Release 1.1 functional ECO of the routed top
# The patch is made by hand on the 1.0 nets, next to the three registers of
# RN0 whose next state changes: dec_ready loses its term for a presented
# restore, and group_valid and skid_valid keep a group transferred in the
# cycle of a live restore. Every other cell stays where it is, and only the
# nets whose pins change are routed again.

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/stage.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level.tcl

load_stage $::env(START) {SS FF} 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $::env(BUILD)

proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(BUILD)/6_final.spef
  read_spef $::env(BUILD)/6_final.spef
}
# Worst paths from the restore and decode inputs at each corner
proc report_input_paths {label} {
  foreach group {restore_* dec_*} {
    foreach corner {SS FF} {
      foreach delay {max min} {
        puts "eco: $label, $group, $corner, $delay"
        report_checks -from [get_ports $group] -path_delay $delay -scenes $corner -path_group clk \
          -format full_clock_expanded -digits 1
      }
    }
  }
}

define_process_corner -ext_model_index 0 X
extract
puts "eco: 1.0 top before the patch"
report_worst_slack -max
report_worst_slack -min
report_input_paths "1.0 routed"
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# Netlist walking
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The net ahead of a chain of buffers, and the count of inverters passed
proc source_of {net} {
  set inversions 0
  while {[set pin [driver_of $net]] ne ""} {
    set inst [$pin getInst]
    if {![regexp {^(BUF|HB|INV)} [master_of $inst]]} {
      break
    }
    if {[string match INV* [master_of $inst]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $inversions]
}

proc gate_at {net expected} {
  set pin [driver_of $net]
  if {$pin eq "" || ![string match $expected [master_of [$pin getInst]]]} {
    error "eco: [$net getName] is not driven by a $expected cell"
  }
  return [$pin getInst]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}

# Registers and their next-state gates in the 1.0 netlist
set ready_register [register {u_input.dec_ready$_SDFF_PP0_}]
set group_register [register {u_input.group_valid$_SDFF_PP0_}]
set skid_register [register {u_input.skid_valid$_SDFF_PP0_}]
set skid_gate [register u_input.u_skid_gate.u_icg]

# group_valid: (~group_space | skid_valid | transfer) & rst_n & ~restore
set group_next [gate_at [pin_net $group_register D] OA21x*]
set rn0_full [pin_net $group_next A1]
set reset_and_no_restore [pin_net $group_next B]
gate_at $rn0_full AND2x*

# skid_valid: the same, and RN0 full
set skid_next [gate_at [pin_net $skid_register D] AND3x*]
set skid_next_old [pin_net $skid_register D]
set group_next_old [pin_net $group_register D]

# dec_ready: ~(RN0 full & (skid_valid | transfer) | ~(rst_n & ~restore) | restore_valid | hold)
lassign [source_of [pin_net $ready_register D]] ready_gate_net
set ready_next [gate_at $ready_gate_net AOI21x*]
set ready_stops [gate_at [pin_net $ready_next B] OR3x*]

# The OR3 input that comes from the restore_valid pin
set presented_pin ""
foreach pin {A B C} {
  lassign [source_of [pin_net $ready_stops $pin]] origin
  if {[llength [$origin getBTerms]] && [[lindex [$origin getBTerms] 0] getName] eq "restore_valid"} {
    set presented_pin $pin
  }
}
if {$presented_pin eq ""} {
  error "eco: no input of [$ready_stops getName] comes from restore_valid"
}

# restore_live, rst_n and transfer, found from the gate that ANDs the first two
set restore_net ""
set reset_net ""
set judge [gate_at [lindex [source_of $reset_and_no_restore] 0] AND2x*]
foreach pin {A B} {
  set net [pin_net $judge $pin]
  lassign [source_of $net] origin inversions
  set origin_driver [driver_of $origin]
  if {$origin_driver ne "" && [string match u_core_reset_sync.* [[$origin_driver getInst] getName]]} {
    set reset_net $net
  } elseif {$inversions == 1} {
    # the inverter's input carries restore_live itself
    set inst [[driver_of $net] getInst]
    while {![string match INV* [master_of $inst]]} {
      set inst [[driver_of [pin_net $inst A]] getInst]
    }
    set restore_net [pin_net $inst A]
  }
}
if {$restore_net eq "" || $reset_net eq ""} {
  error "eco: restore_live or rst_n not found at [$judge getName]"
}
set transfer_net [pin_net $skid_gate ENA]

# New cells, placed first at the middle of the RN0 registers
set dbu [$block getDefUnits]
set sum_x 0
set sum_y 0
foreach inst [list $ready_register $group_register $skid_register] {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set place_x [expr {$sum_x / 3}]
set place_y [expr {$sum_y / 3}]
# The copy of a buffered net whose driver lies nearest to the new cells,
# so that the taps add no long wire to the nets of the 1.0 paths
proc nearest_copy {net} {
  set best $net
  set best_distance 1e18
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set pin [driver_of $current]
    if {$pin ne ""} {
      lassign [[$pin getInst] getLocation] x y
      set distance [expr {abs($x - $::place_x) + abs($y - $::place_y)}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [master_of $inst]]} {
        lappend queue [pin_net $inst Y]
      }
    }
  }
  return $best
}
set restore_net [nearest_copy $restore_net]
set reset_net [nearest_copy $reset_net]
puts "eco: restore_live [$restore_net getName], rst_n [$reset_net getName], transfer [$transfer_net getName]"

# Pins and places of every net before the patch
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes]
set old_cells [lmap inst [$block getInsts] {$inst getName}]

remove_fillers
global_route -start_incremental

set eco_flavor R
proc new_cell {name master} {
  set lib_master [[ord::get_db] findMaster ${master}_ASAP7_75t_$::eco_flavor]
  if {$lib_master eq "NULL"} {
    error "eco: no cell ${master}_ASAP7_75t_$::eco_flavor"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  $inst setLocation $::place_x $::place_y
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# dec_ready: the OR3 of the stop terms becomes an OR2 without restore_valid
set stops_net [pin_net $ready_stops Y]
set kept_inputs {}
foreach pin {A B C} {
  if {$pin ne $presented_pin} {
    lappend kept_inputs [pin_net $ready_stops $pin]
  }
}
set presented_net [pin_net $ready_stops $presented_pin]
set ready_stops_name [$ready_stops getName]
odb::dbInst_destroy $ready_stops
set ready_or [new_cell eco_ready_stops_or OR2x2]
connect $ready_or A [lindex $kept_inputs 0]
connect $ready_or B [lindex $kept_inputs 1]
connect $ready_or Y $stops_net

# The buffers that carried restore_valid to that gate alone now drive nothing.
set removed [list $ready_stops_name]
set net $presented_net
while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
  set inst [[driver_of $net] getInst]
  if {![regexp {^(BUF|HB)} [master_of $inst]]} {
    break
  }
  set next [pin_net $inst A]
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set net $next
}

# A live restore with a transfer in its cycle: the group goes into the group
# register when RN0 moves on, else into the skid. The skid's AND3 keeps its
# RN0-full and skid-or-transfer inputs, and its third input becomes
# rst_n & transfer | rst_n & ~restore & skid_valid.
set held_input ""
foreach pin {A B C} {
  set net [pin_net $skid_next $pin]
  if {$net ne $group_next_old && $net ne $rn0_full} {
    set held_input $net
  }
}
set held_or [gate_at [lindex [source_of $held_input] 0] OR2x*]
set skid_net ""
foreach pin {A B} {
  if {[pin_net $held_or $pin] ne $transfer_net} {
    set skid_net [pin_net $held_or $pin]
  }
}
if {[pin_net $skid_next A] ne $group_next_old || $skid_net eq ""} {
  error "eco: [$skid_next getName] and [$held_or getName] are not as expected"
}

set restore_transfer_net [new_net eco_restore_transfer]
set restore_transfer [new_cell eco_restore_transfer_and AND3x1]
connect $restore_transfer A $restore_net
connect $restore_transfer B $reset_net
connect $restore_transfer C $transfer_net
connect $restore_transfer Y $restore_transfer_net

set group_space_net [new_net eco_group_space]
set group_space [new_cell eco_group_space_inv INVx1]
connect $group_space A $rn0_full
connect $group_space Y $group_space_net

set group_next_net [new_net eco_group_valid_next]
set group_or [new_cell eco_group_valid_next_ao AO21x1]
connect $group_or A1 $restore_transfer_net
connect $group_or A2 $group_space_net
connect $group_or B $group_next_old
connect $group_or Y $group_next_net
connect $group_register D $group_next_net

set skid_keep_net [new_net eco_skid_keep]
set skid_keep [new_cell eco_skid_keep_ao AO22x1]
connect $skid_keep A1 $reset_net
connect $skid_keep A2 $transfer_net
connect $skid_keep B1 $reset_and_no_restore
connect $skid_keep B2 $skid_net
connect $skid_keep Y $skid_keep_net
connect $skid_next A $skid_keep_net

set added [list eco_ready_stops_or eco_restore_transfer_and eco_group_space_inv eco_group_valid_next_ao eco_skid_keep_ao]
connect_supplies

# Placement of the new cells alone
proc place_new_cells {added} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
place_new_cells $added
estimate_parasitics -placement

# Hold of the new transfer taps
# transfer comes from dec_valid ahead of that input's hold buffers, so the
# new taps get delay cells of their own, placed at the transfer gate, until
# their hold slack is at least 20 ps at placement. Routed, the first patch
# without them came out at 5.4 ps, near the 1.0 top's least.
set tap_hold_target 20.0
set transfer_loads [get_pins {eco_restore_transfer_and/C eco_skid_keep_ao/A2}]
proc tap_hold_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_R]
lassign [[[driver_of $transfer_net] getInst] getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
while {[set slack [tap_hold_slack $transfer_loads]] < $tap_hold_target} {
  if {[llength $added] >= 9} {
    error "eco: transfer taps still at $slack ps of hold after four delay cells"
  }
  puts [format "eco: transfer taps at %.1f ps of hold, one more delay cell" $slack]
  set buffer [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $transfer_loads -location $location \
    -buffer_name eco_transfer_delay -net_name eco_transfer_delayed]
  lappend added [get_name $buffer]
  place_new_cells $added
  estimate_parasitics -placement
}
puts [format "eco: transfer taps at %.1f ps of hold" [tap_hold_slack $transfer_loads]]
report_input_paths "placed"
report_checks -through [get_pins eco_*/Y] -path_delay max -format full_clock_expanded -digits 1
report_checks -through [get_pins eco_*/Y] -path_delay min -format full_clock_expanded -digits 1

# Wires of the nets whose pins changed or moved are routed again.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -guide_file $::env(BUILD)/6_final.guide

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(BUILD)/6_final_drc.rpt -verbose 1
filler_placement [concat {*}[lmap name {FILLER FILLERxp5} {lmap flavor {R L SL} {string cat ${name}_ASAP7_75t_$flavor}}]]
check_placement
connect_supplies

# Record of the patch
set record [open $::env(BUILD)/eco_changes.txt w]
foreach name $removed {
  puts $record "removed $name"
}
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $record [format "added %s %s at %.3f %.3f" $name [master_of $inst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $rerouted {
  puts $record "rerouted $name"
}
close $record

write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD)/6_final.v

extract
report_cell_shares "after the functional ECO"
# The patch may not cost the 1.0 top any margin.
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "eco: worst setup %.2f ps before, %.2f after; worst hold %.2f before, %.2f after" \
  $setup_before $setup_after $hold_before $hold_after]
report_latency_spread
report_wns
report_tns
report_worst_slack -min
report_checks -through [get_pins eco_*/Y] -path_delay max -format full_clock_expanded -digits 1
report_checks -through [get_pins eco_*/Y] -path_delay min -format full_clock_expanded -digits 1
report_input_paths "routed"
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
if {$setup_after < $setup_before || $hold_after < $hold_before} {
  error "eco: the patched top has less margin than the 1.0 top"
}
