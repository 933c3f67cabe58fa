# Last timing repairs on the routed database, on extracted wires
# Only cells that the repair adds, resizes or moves and the nets at their
# pins are routed again; every other wire stays.

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/stage.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level.tcl

load_stage $::env(BUILD)/5_route.odb {SS FF} 1
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(BUILD)/6_final.spef
  read_spef $::env(BUILD)/6_final.spef
}
define_process_corner -ext_model_index 0 X
extract
report_worst_slack -max
report_worst_slack -min

# Pins and places of every net before the repair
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
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# Wires of the nets whose pins changed or moved are routed again.
set changed 0
foreach net [[ord::get_db_block] getNets] {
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
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental -guide_file $::env(BUILD)/6_final.guide

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(BUILD)/6_final_drc.rpt -verbose 1
filler_placement [concat {*}[lmap name {FILLER FILLERxp5} {lmap flavor {R L SL} {string cat ${name}_ASAP7_75t_$flavor}}]]
check_placement
connect_supplies

write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD)/6_final.v

extract
report_cell_shares "after the ECO"
report_latency_spread
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
