include = "signoff/rename_tile.limits.toml"
design = "designs/rename_tile_vt.json"

[files]
synth = "build/synth/rename_tile.v"
def = "build/rename_tile_vt/6_final.def"
gds = "build/rename_tile_vt/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rename_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rename_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/rename_tile.sdc"]

# Port budgets, split with the top along the spine (runs/synthesis.rst)
[[timing.port]]
name = ["grp_*", "cpy_*", "ckpt_*", "free_count", "rst_n"]
modes = ["func", "capture"]
input_ns = [0.040, 0.450]

[[timing.port]]
name = ["disp_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.720]

[[timing.port]]
name = ["ring_in_*", "ring_rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "capture"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# The spine keeps its earliest arrival in shift, when the top's RN2
# registers run on phase 0.
[[timing.port]]
name = ["grp_*", "cpy_*", "ckpt_*", "free_count", "rst_n"]
modes = ["shift"]
input_ns = [0.040, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Crossings
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "the tester reads scan_out in shift alone, so the clock of the flop that ends a chain does not matter outside shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_in_reset"]
reason = "ring access request, its acknowledge and the core reset seen by the ring node, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_write_data"]
reason = "held from the request until the acknowledge falls, and read in the core domain only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_read_data", "u_ring_node.held_exists", "u_ring_node.held_refused"]
reason = "held in the core domain until the next request, and loaded by the ring domain only behind the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["cluster_id"]
reason = "tied to the cluster's number in the top"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain passes between the core and ring registers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# Release 1.2: threshold-voltage recovery on the routed tile of 1.0
[frozen]
start = "build/rename_tile/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "only the threshold flavor of cells changes, which keeps each cell's footprint and pins"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Cells given another flavor, from the recovered run vt-tile-1
[[goal]]
figure = "cells_resized"
max = 3255

# Release 1.1's figures in runs/signoff.csv, and its power from run vt-power-1
[[goal]]
figure = "setup_slack_ns"
min = 0.029106

[[goal]]
figure = "hold_slack_ns"
min = 0.008087

[[goal]]
figure = "power_mw"
max = 4.6949495683251685

[[goal]]
figure = "leakage_power_mw"
max = 0.04309374218436357

# One SLVT cell on the worst setup path at sign-off (grp_cluster[6] to
# producer_local[4]) planted back to RVT. Sign-off's own slack still passes
# with it and a goal cannot be named as the catching check, so the own end
# check of the recovery catches it: the level in the stage's timing against
# the stage's start.
[[fault]]
name = "worst_path_cell_to_rvt"
build = "scripts/vt/plant_swap.sh build/rename_tile_vt/6_final.def remap3422 R"
command = "make check-vt-end-tile"
says = "worse than its start"
needs = ["build/rename_tile_vt/6_final.def", "build/rename_tile_vt/6_final.spef"]
