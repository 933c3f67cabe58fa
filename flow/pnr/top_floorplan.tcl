# Top floorplan: eight tiles in a row above the spine, pins, taps and power grid

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/rename_top.tcl
source $::env(FLOW_DIR)/pin_order.tcl

read_cell_lefs
read_lef $::env(TILE_VIEWS)/rename_tile.lef
read_cell_liberty
read_liberty $::env(TILE_VIEWS)/rename_tile_$corner.lib
read_verilog $::env(NETLIST)
link_design rename_top
read_sdc $::env(SDC)
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline
# Tiles sit on a grid of 0.432 um in x, a multiple of the site and of the M3
# and M5 track pitches, and on 8.64 um in y, a multiple of the row and of the
# M4 and M6 track pitches, so every copy of a tile pin lands on a track.
set tile_master [[ord::get_db] findMaster rename_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set grid_x 0.432
set grid_y 8.64

set tile_pitch [expr {ceil(($tile_width + $channel_target) / $grid_x) * $grid_x}]
set channel [expr {$tile_pitch - $tile_width}]
set side_margin [expr {ceil($side_margin_target / $grid_x) * $grid_x}]
set tile_y [expr {ceil(($spine_height + $core_margin) / $grid_y) * $grid_y}]
set die_width [expr {2 * $side_margin + 7 * $tile_pitch + $tile_width}]
set die_height [expr {$tile_y + $tile_height + $north_margin}]
puts [format "top die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, tile row at %.3f um" \
  $die_width $die_height $tile_width $tile_height $channel $tile_y]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Rows stay in the spine only
# The tiles and channels take no cells, and a row there would be too short
# for its taps. A band without cells below the tiles leaves room for the
# wires that reach the tile pins.
set spine_top [expr {round(($tile_y - $pin_band) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $spine_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "top rows above the spine removed: $removed"

# Tiles, by the cluster number tied to their cluster_id pins
proc tie_value {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set name [[[$other getInst] getMaster] getName]
      if {[string match TIEHI* $name]} {
        return 1
      }
      if {[string match TIELO* $name]} {
        return 0
      }
    }
  }
  return ""
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rename_tile"} {
    continue
  }
  set cluster 0
  for {set bit 0} {$bit < 3} {incr bit} {
    set value [tie_value [$inst findITerm "cluster_id\[$bit\]"]]
    if {$value eq ""} {
      error "top: [$inst getName] has no tied cluster_id\[$bit\]"
    }
    set cluster [expr {$cluster | ($value << $bit)}]
  }
  dict set tiles $cluster $inst
}
if {[dict size $tiles] != 8} {
  error "top: found [dict size $tiles] tiles with distinct cluster numbers"
}

for {set cluster 0} {$cluster < 8} {incr cluster} {
  set inst [dict get $tiles $cluster]
  set x [expr {$side_margin + $cluster * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# M1 holds the cells' pins and rails, so signals start on M2.
set_routing_layers -signal $signal_layers -clock $clock_layers

# South pins
# Each cluster's commit count and dispatch outputs sit under its own tile,
# in the order of the tile's dispatch pins above them. The centre group
# runs from the west part of tile 3 to the east part of tile 4, between the
# groups of clusters 3 and 4, at one step for all three.
proc place_south {names first step} {
  set index 0
  foreach name $names {
    set x [expr {$first + $index * $step}]
    set x [on_track $::south_pin_layer X $x]
    place_pin -pin_name $name -layer $::south_pin_layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

for {set cluster 0} {$cluster < 8} {incr cluster} {
  if {$cluster in {3 4}} {
    continue
  }
  set names [top_cluster_order $cluster]
  set x [expr {$side_margin + $cluster * $tile_pitch}]
  set step [expr {($tile_width - 2 * $south_pin_margin) / ([llength $names] - 1)}]
  place_south $names [expr {$x + $south_pin_margin}] $step
}

set centre_names [concat [top_cluster_order 3] [top_centre_order] [top_cluster_order 4]]
set first [expr {$side_margin + 3 * $tile_pitch + $south_pin_margin}]
set last [expr {$side_margin + 4 * $tile_pitch + $tile_width - $south_pin_margin}]
set step [expr {($last - $first) / ([llength $centre_names] - 1)}]
puts [format "top centre pins %d at %.3f um" [llength $centre_names] $step]
place_south $centre_names $first $step

# Taps
# The rows already keep clear of the tiles, so no halo cuts them further.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0

source $::env(FLOW_DIR)/top_pdn.tcl

write_db $::env(BUILD)/1_floorplan.odb
write_def $::env(BUILD)/1_floorplan.def
