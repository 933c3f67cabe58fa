# Detailed route of either level, fillers, and the routed database

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/stage.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level.tcl

load_stage $::env(BUILD)/4_groute.odb {SS FF} 1

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(BUILD)/5_route_drc.rpt -verbose 1

# Fillers
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement [concat {*}[lmap name {FILLER FILLERxp5} {lmap flavor {R L SL} {string cat ${name}_ASAP7_75t_$flavor}}]]
check_placement
connect_supplies

write_db $::env(BUILD)/5_route.odb
write_def $::env(BUILD)/5_route.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD)/5_route.v

# Timing on extracted wires, for the run record; sign-off extracts again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD)/5_route.spef
read_spef $::env(BUILD)/5_route.spef
report_cell_shares "routed"
report_latency_spread
report_clock_skew -digits 1
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
