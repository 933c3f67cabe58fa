# Placement of either level: scan flops, timing-driven global placement,
# chains, repair and legal placement

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl

set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level.tcl
read_cell_liberty
if {$level eq "rename_top"} {
  read_liberty $::env(TILE_VIEWS)/rename_tile_$corner.lib
}
read_db $::env(BUILD)/1_floorplan.odb
read_sdc $::env(SDC)
set_wire_values

scan_swap

# Placement guidance
# Each entry of place_regions keeps the cells whose names match a pattern
# inside a share of the core, given as fractions {x0 y0 x1 y1}. Other cells
# may use that area too.
set core [[ord::get_db_block] getCoreArea]
foreach {pattern share} $place_regions {
  lassign $share x0 y0 x1 y1
  set block [ord::get_db_block]
  set name "region_[llength [$block getRegions]]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {int([$core xMin] + $x0 * [$core dx])}] [expr {int([$core yMin] + $y0 * [$core dy])}] \
    [expr {int([$core xMin] + $x1 * [$core dx])}] [expr {int([$core yMin] + $y1 * [$core dy])}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "guidance: $members cells of $pattern in $share"
}

global_placement -timing_driven -density $place_density

scan_stitch $scan_chains

# Every port that switches meets a buffer first, so that the level's own
# cells drive its outputs and load its inputs alone.
buffer_ports -inputs -outputs

# The later repairs remove buffers that they find idle, port buffers among
# them (scan_out[0] of the tile lost its own in the clock tree stage), so
# the port buffers are kept as placed. The forwarded clocks' buffers stay
# free, because the clock tree stage delays them.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match scan_clk* [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)\d+$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers kept: $kept"

estimate_parasitics -placement
repair_design

# The spine word crosses up to 300 um to the outer tiles, and slew repair
# alone leaves slow buffer chains there, so setup is repaired before the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -format full_clock_expanded -digits 1

# Supplies of the scan flops and of the cells that repair added
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(BUILD)/2_place.odb
write_def $::env(BUILD)/2_place.def
