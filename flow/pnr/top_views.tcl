# Top views for chip integration: LEF abstract and one Liberty model per
# corner, each corner in a session of its own as for the tile

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/stage.tcl

set ::env(SDC) $::env(VIEW_SDC)
load_stage $::env(BUILD)/6_final.odb [list $corner] 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $::env(BUILD)/views
write_spef $::env(BUILD)/views/rename_top_$corner.spef
read_spef $::env(BUILD)/views/rename_top_$corner.spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/rename_top.lef
}
write_timing_model -library_name rename_top_$corner $::env(BUILD)/views/rename_top_$corner.lib
