# Top layout settings, by stage

# Floorplan
set channel_target 8.0
set side_margin_target 6.0
set spine_height 70.0
set pin_band 3.24
set core_margin 1.08
set north_margin 1.08
set south_pin_layer M5
set south_pin_margin 1.0
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set bump_pitch 50.0

# Placement
set place_regions {}
set place_density 0.60
set scan_chains 12

# Global route
set layer_adjustment 0.25
