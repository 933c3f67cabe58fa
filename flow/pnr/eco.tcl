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

# Output budgets that the repair aims at, tighter than the SDC's
# The block's flat timing takes a port budget's reference at the mean clock
# arrival of all its registers, most of them in the tiles, and in the
# routed top that lies up to about 40 ps before the mean of the top's own
# registers, which the top's sign-off takes (route-12: disp_cpy_valid[17]
# met by 23.5 ps against the top's reference at SS and missed by 13.8 ps
# flat). The top's outputs are therefore repaired against budgets
# 40 ps tighter than the SDC's 380 ps, so that both references meet; the
# hold repair below then keeps that much setup slack on them too. Checks
# read the SDC again and judge the SDC's budgets.
set eco_output_budgets [dict create rename_top {disp_* 420}]
# At the top no cell is sized down: on route-12 that cut the restore
# judgement's load for the outputs and left a counter register behind it
# 2.4 ps short. The top's setup margin of 8 ps keeps the paths that share
# that judgement (restore_id to restore_kept) from ending near zero.
set eco_setup_margins [dict create rename_tile 0 rename_top 8]
set eco_setup_flags [dict create rename_tile {} rename_top -skip_size_down]
if {[dict exists $eco_output_budgets $level]} {
  set reference [at_mean_arrival clk]
  foreach {pattern latest} [dict get $eco_output_budgets $level] {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
      error "eco: no output matches $pattern"
    }
    set_output_delay {*}$reference -max $latest $ports
    puts "eco: [llength $ports] outputs $pattern repaired against $latest ps"
  }
  report_worst_slack -max
}

remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin [dict get $eco_setup_margins $level] -skip_pin_swap \
  {*}[dict get $eco_setup_flags $level]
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
