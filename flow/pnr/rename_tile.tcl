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
