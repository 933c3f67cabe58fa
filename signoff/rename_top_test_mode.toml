include = "signoff/rename_top.limits.toml"
design = "designs/rename_top_test_mode.json"
patience = 3

[files]
synth = "build/test_mode/synth/rename_top.v"
def = "build/rename_top_test_mode/6_final.def"
gds = "build/rename_top_test_mode/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rename_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rename_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/rename_top.sdc"]

# The forwarded shift clocks on scan_clk[3:0], against which the scan ports
# are timed, take the shift phases' period and uncertainty.
[[timing.clock]]
name = "scan_clk_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# In shift the scan enable masks functional data, which the flops' default
# setup arc still times against phase 0.
[[timing.port]]
name = ["dec_*", "cmt_*", "restore_*", "release_*", "ring_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Each tile is the recovered tile, and counts with the power of that tile's
# own whole run on the same GDS, read from its report.
[[macro]]
name = "rename_tile"
lef = "build/rename_tile_vt/views/rename_tile.lef"
gds = "build/rename_tile_vt/6_final.gds"
lib = { slow = "build/rename_tile_vt/views/rename_tile_SS.lib", typical = "build/rename_tile_vt/views/rename_tile_TT.lib", fast = "build/rename_tile_vt/views/rename_tile_FF.lib" }
report = "build/signoff/rename_tile_vt/report.json"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, each through the reset synchronizer of its own domain"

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
from = ["scan_in"]
modes = ["func", "capture"]
reason = "the tester holds scan_in outside shift"

[[crossing]]
scheme = "synchroniser"
from = ["scan_run"]
modes = ["shift"]
reason = "asynchronous tester pin, through the shift divider's two-flop synchronizer on test_clk"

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

# The bumps are the only feed, each at one point: the point of its pad
# nearest its centre on an M9 strap of its own net, as the floorplan's log
# lists them (make check-power-sources).
[power]
sources.VDD = [
  ["M9", 50.7495, 48.1450],
  ["M9", 50.7495, 148.1450],
  ["M9", 100.7495, 98.1450],
  ["M9", 150.7495, 48.1450],
  ["M9", 150.7495, 148.1450],
  ["M9", 200.7495, 98.1450],
  ["M9", 250.7495, 48.1450],
  ["M9", 250.7495, 148.1450],
  ["M9", 300.7495, 98.1450],
  ["M9", 350.7495, 98.1450],
  ["M9", 400.7495, 48.1450],
  ["M9", 400.7495, 148.1450],
  ["M9", 450.7495, 98.1450],
  ["M9", 500.7495, 48.1450],
  ["M9", 500.7495, 148.1450],
  ["M9", 550.7495, 98.1450],
]
sources.VSS = [
  ["M9", 47.6245, 98.1450],
  ["M9", 97.6245, 48.1450],
  ["M9", 97.6245, 148.1450],
  ["M9", 147.6245, 98.1450],
  ["M9", 197.6245, 48.1450],
  ["M9", 197.6245, 148.1450],
  ["M9", 247.6245, 98.1450],
  ["M9", 297.6245, 48.1450],
  ["M9", 297.6245, 148.1450],
  ["M9", 347.6245, 48.1450],
  ["M9", 347.6245, 148.1450],
  ["M9", 397.6245, 98.1450],
  ["M9", 447.6245, 48.1450],
  ["M9", 447.6245, 148.1450],
  ["M9", 497.6245, 98.1450],
  ["M9", 547.6245, 48.1450],
  ["M9", 547.6245, 148.1450],
]

# Release 1.3: node 0's TEST register, an ECO of the routed top of 1.2.
# The tile is the recovered tile of 1.2, unchanged.
[frozen]
start = "build/rename_top_vt/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the read side of node 0 gains the decode of address 0x0b and the test_mode term, in new cells beside the registers that hold the read data; no cell of 1.2 moves or changes"

# Bounds of the patch, from its first placed and routed version
# (eco_changes.txt of run test-mode-1)
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17

# Each half of the new read term undone in the patched copy
[[fault]]
patch = "eco/test_mode/faults/test_reads_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/test_mode/faults/test_not_decoded.patch"
fails = "bench"
