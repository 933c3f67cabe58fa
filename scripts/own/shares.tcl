# SLVT share of the cells and hold-buffer share of the cell area of one level

source [file dirname [info script]]/own.tcl

set level [need_env LEVEL]
set block [read_layout [need_env LAYOUT] $level]
set slvt_limit 25.0
set hold_limit 7.0

# Standard cells only: taps, fill, decap and the top's tiles are left out.
# Hold repair names its buffers hold*, so they are found by instance name.
set cells 0
set slvt 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  set cell_area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} {
  error "no standard cell in $level"
}

set slvt_pct [expr {100.0 * $slvt / $cells}]
verdict [expr {$slvt_pct <= $slvt_limit}] "$level SLVT cells" \
  [format "%.2f%% (%d of %d cells)" $slvt_pct $slvt $cells] "$slvt_limit%"
set hold_pct [expr {100.0 * $hold_area / $area}]
verdict [expr {$hold_pct < $hold_limit}] "$level hold buffer area" \
  [format "%.2f%% (%d buffers, %.1f of %.1f um2)" $hold_pct $hold_cells $hold_area $area] "under $hold_limit%"

finish "shares $level"
