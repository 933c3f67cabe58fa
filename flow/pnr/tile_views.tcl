# Tile views for the top: LEF abstract and one Liberty model per corner
# Each corner runs in a session of its own, because with several corners
# loaded every model takes the slow corner's clock-to-output.

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/stage.tcl

set ::env(SDC) $::env(VIEW_SDC)
load_stage $::env(BUILD)/6_final.odb [list $corner] 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD)/views/rename_tile_$corner.spef
read_spef $::env(BUILD)/views/rename_tile_$corner.spef

file mkdir $::env(BUILD)/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/rename_tile.lef
}
write_timing_model -library_name rename_tile_$corner $::env(BUILD)/views/rename_tile_$corner.lib
