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
# M8 and M9 straps are 2 um wide, the kit's widest, so the 1 um spacing that
# such straps need leaves 64% of each layer to power at 3.125 um a strap.
set bump_pitch 50.0
set bump_pad 16.0
set upper_pairs_per_bump 8
set upper_strap_width 2.0
set spine_strap_pitch 5.4
set tile_strap_pitch 5.4
set tile_strap_offset 1.35

# Placement
set place_regions {}
set place_density 0.30
set scan_chains 14

# Clock trees
# The block's skew target is 120 ps and a tile's 60; the top's own
# registers and the tiles' clock pins are balanced to 40, leaving the rest
# for the tiles' own trees and the routed wires.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_max_skew 40
set cts_max_slew 45
set hold_margin 5
set divider_registers {u_shift_divider.*}
# The repair's buffer cap counts instances, 20% of those in the top, and
# does not bound area. The target of hold buffers under 7% of cell area is
# checked only at sign-off, by make own-shares.
set hold_buffer_percent 20

# Forwarded shift clocks: port, its clock and the phase it forwards
set forwarded_clocks {}
foreach phase {0 1 2 3} {
  lappend forwarded_clocks "scan_clk\[$phase\]" scan_clk_$phase shift_clk_$phase
}
set forwarded_corner SS
set forwarded_delay_cell BUFx4_ASAP7_75t_R

# Global route
# The spine's overflow against the derated capacity is listed as open, and
# detailed routing takes the guides as they are.
set layer_adjustment 0.25
set allow_congestion 1

# ECO on the routed top
set eco_hold_margin 2
