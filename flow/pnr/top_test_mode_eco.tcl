# Release 1.3 ECO of the routed top: node 0 reads TEST (0x0b)
# The patch is made by hand on the nets of 1.2, beside the two registers
# that take node 0's read result, held_read_data[0] and held_exists. Each
# loads through a mux cell whose data input is the read result, so the new
# term goes into that data input alone: bit 0 gains 0x0b with test_mode
# high, and the exists bit gains 0x0b. For 0x0b both were 0 before. Every
# other cell stays where it is, and only the nets whose pins change are
# routed again.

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

define_process_corner -ext_model_index 0 X
extract
puts "test mode eco: 1.2 top before the patch"
report_worst_slack -max
report_worst_slack -min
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

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "test mode eco: no register $name"
  }
  return $inst
}

# Registers of the read result
set data_register [register {u_ring_node.held_read_data[0]$_DFFE_PP_}]
set exists_register [register {u_ring_node.held_exists$_DFFE_PP_}]

# Address bits, as the inverted outputs of the request address registers
set address_low {}
foreach bit {0 1 2 3 4 5 6 7} {
  set address [register "u_ring_node.request_address\[$bit\]\$_DFFE_PP_"]
  if {[$address findITerm QN] eq "NULL" || [pin_net $address QN] eq "NULL"} {
    error "test mode eco: [$address getName] has no inverted output"
  }
  lappend address_low [pin_net $address QN]
}

# New cells, placed first at the middle of the two registers
set dbu [$block getDefUnits]
lassign [$data_register getLocation] x0 y0
lassign [$exists_register getLocation] x1 y1
set place_x [expr {($x0 + $x1) / 2}]
set place_y [expr {($y0 + $y1) / 2}]

# The copy of test_mode whose driver lies nearest to the new cells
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
set test_mode_port [$block findBTerm test_mode]
if {$test_mode_port eq "NULL"} {
  error "test mode eco: no port test_mode"
}
set test_mode_net [nearest_copy [$test_mode_port getNet]]
puts "test mode eco: test_mode taken from [$test_mode_net getName]"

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

remove_fillers
global_route -start_incremental

set eco_flavor R
proc new_cell {name master} {
  set lib_master [[ord::get_db] findMaster ${master}_ASAP7_75t_$::eco_flavor]
  if {$lib_master eq "NULL"} {
    error "test mode eco: no cell ${master}_ASAP7_75t_$::eco_flavor"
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

# Address 0x0b: bits 7 to 4 and 2 low, bits 3, 1 and 0 high. With the
# inverted outputs that is AND(~a7, ~a6, ~a5, ~a4) & ~a2 & NOR(~a3, ~a1, ~a0).
lassign $address_low low0 low1 low2 low3 low4 low5 low6 low7

set upper_net [new_net eco_test_upper_zero]
set upper [new_cell eco_test_upper_and AND4x1]
connect $upper A $low7
connect $upper B $low6
connect $upper C $low5
connect $upper D $low4
connect $upper Y $upper_net

set lower_net [new_net eco_test_lower_ones]
set lower [new_cell eco_test_lower_nor NOR3x1]
connect $lower A $low3
connect $lower B $low1
connect $lower C $low0
connect $lower Y $lower_net

set select_net [new_net eco_test_select]
set select [new_cell eco_test_select_and AND3x1]
connect $select A $upper_net
connect $select B $low2
connect $select C $lower_net
connect $select Y $select_net

# The load mux of each register: the input group that holds the
# register's own output is the hold side, and the other group is the load
# side, with the select that both registers share and the data.
proc source_of {net} {
  while {[set pin [driver_of $net]] ne ""} {
    set inst [$pin getInst]
    if {![regexp {^(BUF|HB|INV)} [master_of $inst]]} {
      break
    }
    set net [pin_net $inst A]
  }
  return $net
}

proc load_mux {register} {
  set pin [driver_of [pin_net $register D]]
  if {$pin eq ""} {
    error "test mode eco: [$register getName] has no driver on D"
  }
  set mux [$pin getInst]
  set own [source_of [pin_net $register QN]]
  set groups {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal]} {
      set name [[$iterm getMTerm] getName]
      dict lappend groups [string index $name 0] $name
    }
  }
  set hold_group ""
  foreach {group pins} $groups {
    foreach name $pins {
      if {[source_of [pin_net $mux $name]] eq $own} {
        set hold_group $group
      }
    }
  }
  if {$hold_group eq "" || [dict size $groups] != 2} {
    error "test mode eco: [$mux getName] ([master_of $mux]) is no load mux of [$register getName]"
  }
  dict unset groups $hold_group
  return [list $mux [lindex [dict values $groups] 0]]
}

lassign [load_mux $data_register] data_mux data_pins
lassign [load_mux $exists_register] exists_mux exists_pins
set exists_sources [lmap name $exists_pins {source_of [pin_net $exists_mux $name]}]
set data_sources [lmap name $data_pins {source_of [pin_net $data_mux $name]}]

# The data pins are those whose source the other register's load side does
# not share.
proc data_pins_of {mux pins other_sources} {
  set data {}
  foreach name $pins {
    if {[source_of [pin_net $mux $name]] ni $other_sources} {
      lappend data $name
    }
  }
  set nets [lsort -unique [lmap name $data {[pin_net $mux $name] getName}]]
  if {[llength $data] == 0 || [llength $nets] != 1} {
    error "test mode eco: no single data net at [$mux getName] ($data)"
  }
  return $data
}
set data_in [data_pins_of $data_mux $data_pins $exists_sources]
set exists_in [data_pins_of $exists_mux $exists_pins $data_sources]
puts "test mode eco: [$data_mux getName] ([master_of $data_mux]) data on $data_in,\
  [$exists_mux getName] ([master_of $exists_mux]) data on $exists_in"

# An inverting mux cell takes the read result inverted.
proc inverting {mux} {
  return [regexp {^(AOI|OAI|NAND|NOR)} [master_of $mux]]
}

# Read data bit 0: the old result, or 0x0b with test_mode high
set data_old [pin_net $data_mux [lindex $data_in 0]]
set term_net [new_net eco_test_read_term]
set data_net [new_net eco_test_read_data]
if {[inverting $data_mux]} {
  set term [new_cell eco_test_read_term_nand NAND2x1]
  set data_gate [new_cell eco_test_read_data_and AND2x2]
  connect $data_gate A $data_old
  connect $data_gate B $term_net
  set data_cells [list eco_test_read_term_nand eco_test_read_data_and]
} else {
  set term [new_cell eco_test_read_term_and AND2x2]
  set data_gate [new_cell eco_test_read_data_or OR2x2]
  connect $data_gate A $data_old
  connect $data_gate B $term_net
  set data_cells [list eco_test_read_term_and eco_test_read_data_or]
}
connect $term A $select_net
connect $term B $test_mode_net
connect $term Y $term_net
connect $data_gate Y $data_net
foreach name $data_in {
  connect $data_mux $name $data_net
}

# Exists: the old result, or 0x0b
set exists_old [pin_net $exists_mux [lindex $exists_in 0]]
set exists_net [new_net eco_test_exists]
if {[inverting $exists_mux]} {
  set exists_gate [new_cell eco_test_exists_and AND2x2]
  set select_low_net [new_net eco_test_select_low]
  set select_low [new_cell eco_test_select_inv INVx1]
  connect $select_low A $select_net
  connect $select_low Y $select_low_net
  connect $exists_gate A $exists_old
  connect $exists_gate B $select_low_net
  set exists_cells [list eco_test_exists_and eco_test_select_inv]
} else {
  set exists_gate [new_cell eco_test_exists_or OR2x2]
  connect $exists_gate A $exists_old
  connect $exists_gate B $select_net
  set exists_cells [list eco_test_exists_or]
}
connect $exists_gate Y $exists_net
foreach name $exists_in {
  connect $exists_mux $name $exists_net
}

set added [concat eco_test_upper_and eco_test_lower_nor eco_test_select_and $data_cells $exists_cells]
connect_supplies

# Placement of the new cells alone
set locked {}
foreach inst [$block getInsts] {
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
estimate_parasitics -placement
report_checks -through [get_pins eco_test_*/Y] -path_delay max -format full_clock_expanded -digits 1
report_checks -through [get_pins eco_test_*/Y] -path_delay min -format full_clock_expanded -digits 1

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
puts "test mode eco: [llength $rerouted] nets to route again"
global_route -end_incremental -guide_file $::env(BUILD)/6_final.guide

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(BUILD)/6_final_drc.rpt -verbose 1
filler_placement [concat {*}[lmap name {FILLER FILLERxp5} {lmap flavor {R L SL} {string cat ${name}_ASAP7_75t_$flavor}}]]
check_placement
connect_supplies

# Record of the patch
set record [open $::env(BUILD)/eco_changes.txt w]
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
report_cell_shares "after the test mode ECO"
# The patch may not cost the 1.2 top any margin.
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "test mode eco: worst setup %.2f ps before, %.2f after; worst hold %.2f before, %.2f after" \
  $setup_before $setup_after $hold_before $hold_after]
report_latency_spread
report_wns
report_tns
report_worst_slack -min
report_checks -through [get_pins eco_test_*/Y] -path_delay max -format full_clock_expanded -digits 1
report_checks -through [get_pins eco_test_*/Y] -path_delay min -format full_clock_expanded -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
if {$setup_after < $setup_before || $hold_after < $hold_before} {
  error "test mode eco: the patched top has less margin than the 1.2 top"
}
