# Tile layout settings, by stage

# Floorplan
set utilization 0.62
set aspect 1.8
set core_margin 1.08
set south_pin_layers {M3 M5}
set south_pin_margin 1.5
set ring_pin_layer M4
set ring_pin_height 0.10
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_regions {}
set place_density 0.70
set scan_chains 10

# Clock trees
# The tile's skew target is 60 ps; 40 leave 20 for the routed wires.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_max_skew 40
set cts_max_slew 45
# Hold: a margin for the 4 to 6 ps that flat timing finds worse inside a
# block. The repair's buffer cap counts instances, 20% of those in the
# block, and does not bound area. The target of hold buffers under 7% of
# cell area is checked only at sign-off, by make own-shares.
set hold_margin 8
set hold_buffer_percent 20

# Global route
set layer_adjustment 0.25
set allow_congestion 0

# ECO on the routed tile
set eco_hold_margin 4
