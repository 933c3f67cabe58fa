# Netlist and estimated parasitics of an unrouted stage, for trial runs of
# the flat checks before extraction exists

source [file dirname [info script]]/own.tcl

set level [need_env LEVEL]
set out [need_env ESTIMATE_DIR]
read_cell_liberty SS
set block [read_layout [need_env LAYOUT] $level]
source $platform_dir/setRC.tcl

# Global routes where the stage has them, else the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getGuides] ne ""} {
    set routed 1
    break
  }
}
file mkdir $out
estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}] -spef_file $out/$level.spef
write_verilog -remove_cells {TAPCELL* FILLER*} $out/$level.v
puts "estimate: $level from [expr {$routed ? "global routes" : "placement"}], ESTIMATED"
