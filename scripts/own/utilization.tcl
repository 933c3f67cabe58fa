# Outline and utilization of the tile against its floorplan targets

source [file dirname [info script]]/own.tcl

set stage [need_env STAGE]
set block [read_layout [need_env LAYOUT] rename_tile]
set ratio_target 1.8
set ratio_tolerance 2.0
set utilization_target 62.0
set utilization_tolerance 1.0

# Outline and core, height over width
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list outline $die core $core] {
  set width [microns $block [$box dx]]
  set height [microns $block [$box dy]]
  set ratio [expr {$height / $width}]
  set off [expr {100 * abs($ratio / $ratio_target - 1)}]
  verdict [expr {$off <= $ratio_tolerance}] "$stage $name ratio" \
    [format "%.3f (%.3f x %.3f um), %.1f%% off" $ratio $width $height $off] \
    "$ratio_target within $ratio_tolerance%"
}

# Standard-cell area over core area. Taps and fill are left out of the
# cell area, and the share with taps is given beside it.
if {[llength [$block getRows]] == 0} {
  error "no rows in [need_env LAYOUT]"
}
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set cells 0.0
set taps 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    set taps [expr {$taps + $area}]
  } elseif {![is_physical_only $master]} {
    set cells [expr {$cells + $area}]
  }
}
set utilization [expr {100 * $cells / $core_area}]
set figure [format "%.2f%% (%.1f um2 of cells over %.1f um2), %.2f%% with taps" \
  $utilization $cells $core_area [expr {100 * ($cells + $taps) / $core_area}]]

# The plan sets the starting utilization only. Later stages add the tree,
# repair and hold buffers, so their figure is given and not judged.
if {$stage eq "floorplan"} {
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    "floorplan utilization" $figure "$utilization_target +- $utilization_tolerance%"
} else {
  puts [format "%-9s %-34s %s" INFO "$stage utilization" $figure]
}

finish "utilization $stage"
