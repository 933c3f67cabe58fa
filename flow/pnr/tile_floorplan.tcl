# Tile floorplan: outline, pins, taps and power grid

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/rename_tile.tcl
source $::env(FLOW_DIR)/pin_order.tcl

read_cell_lefs
read_cell_liberty
read_verilog $::env(NETLIST)
link_design rename_tile
read_sdc $::env(SDC)
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline from the synthesized cell area
# Both sides of the core are whole sites and rows, so nothing is lost to
# snapping and the utilization is the synthesized area over the core.
set site_width 0.054
set row_height 0.270

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_width [expr {sqrt($cell_area / $utilization / $aspect)}]
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(round($aspect * $sites * $site_width / $row_height))}]
puts [format "tile cells %.1f um2, core %d sites x %d rows (%.3f x %.3f um), utilization %.2f%%" \
  $cell_area $sites $rows [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
  [expr {100.0 * $cell_area / ($sites * $site_width * $rows * $row_height)}]]

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl

# M1 holds the cells' pins and rails, so signals start on M2.
set_routing_layers -signal $signal_layers -clock $clock_layers

# South pins
# Pins alternate between two vertical layers, so each layer has a pin every
# second step. A step is the edge's width over the pin count, and each pin
# is snapped to a track of its layer.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set south [tile_south_order]
set step [expr {($die_width - 2 * $south_pin_margin) / ([llength $south] - 1)}]
puts [format "tile south pins %d at %.3f um" [llength $south] $step]

set index 0
foreach name $south {
  set layer [lindex $south_pin_layers [expr {$index % [llength $south_pin_layers]}]]
  set x [on_track $layer X [expr {$south_pin_margin + $index * $step}]]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}

# Ring pins
# The ring enters on the west edge and leaves on the east edge at equal
# heights, low on the tile, so it crosses each channel straight and near the
# spine. Neighbouring ring pins stand eight M4 tracks apart.
set ring_step 0.384
set ring_base [expr {$ring_pin_height * $die_height}]
set index 0
foreach west [tile_west_order] east [tile_east_order] {
  set y [on_track $ring_pin_layer Y [expr {$ring_base + $index * $ring_step}]]
  place_pin -pin_name $west -layer $ring_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $ring_pin_layer -location [list $die_width $y] -force_to_die_boundary
  incr index
}

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source $::env(FLOW_DIR)/tile_pdn.tcl

write_db $::env(BUILD)/1_floorplan.odb
write_def $::env(BUILD)/1_floorplan.def
