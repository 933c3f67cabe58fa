# Global route of either level, with repair on the routed estimates

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/stage.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level.tcl

load_stage $::env(BUILD)/3_cts.odb {SS FF} 1

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set congestion [expr {$allow_congestion ? "-allow_congestion" : ""}]
global_route -guide_file $::env(BUILD)/4_groute.guide \
  -congestion_report_file $::env(BUILD)/4_groute_congestion.rpt -verbose {*}$congestion

if {$level eq "rename_top"} {
  source $::env(FLOW_DIR)/congestion.tcl
}

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Repair on the routes, which then follow the moved and added cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_route -end_incremental -guide_file $::env(BUILD)/4_groute.guide \
  -congestion_report_file $::env(BUILD)/4_groute_congestion.rpt {*}$congestion

estimate_parasitics -global_routing
report_cell_shares "after global route"
report_latency_spread
report_clock_skew -digits 1
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

connect_supplies
write_db $::env(BUILD)/4_groute.odb
