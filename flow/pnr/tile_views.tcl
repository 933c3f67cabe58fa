# Tile views for the top: LEF abstract and one Liberty model per corner
# Each corner runs in a session of its own, because with several corners
# loaded every model takes the slow corner's clock-to-output.

source $::env(FLOW_DIR)/kit.tcl

read_cell_liberty
read_db $::env(BUILD)/2_place.odb
read_sdc $::env(VIEW_SDC)
set_wire_values

estimate_parasitics -placement

file mkdir $::env(BUILD)/views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/rename_tile.lef
}
write_timing_model -library_name rename_tile_$corner $::env(BUILD)/views/rename_tile_$corner.lib
