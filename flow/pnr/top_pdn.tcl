# Top power grid
# The spine's rails climb through M5 and M6 straps as in the tile. M7 straps
# run over the whole die and cross every M6 pin strap of the tiles. M8 and
# M9 straps lie in VDD and VSS pairs under the rows and columns of the bump
# array, which is the only feed.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Bump array
# Bumps stand 50 um apart, centred on the die, VDD where the column and row
# numbers add up to an even number and VSS elsewhere. M8 and M9 straps run
# in pairs centred on each bump row and column, VSS first, so each bump
# feeds the M9 strap of its net half a pair's pitch off its centre. The log
# lists these feed points for the drop analysis.
set pair_width 1.6
set pair_spacing 1.6
set pair_offset [expr {($pair_width + $pair_spacing) / 2}]
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set feed [expr {$net eq "VDD" ? $x + $pair_offset : $x - $pair_offset}]
    puts [format "bump %s %.3f %.3f feed M9 %.3f %.3f" $net $x $y $feed $y]
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps stay in the spine, at half the tile's density, to leave M6
# tracks to the spine word.
set spine_straps [expr {int(($tile_y - $pin_band - $core_margin - 2.7) / 10.8) + 1}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7 \
  -number_of_straps $spine_straps

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0

# M8 and M9 pairs, each offset to its first strap's centre line
add_pdn_stripe -grid top -layer M8 -width $pair_width -spacing $pair_spacing -pitch $bump_pitch \
  -offset [expr {$bump_y0 - $core_margin - $pair_offset}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $pair_width -spacing $pair_spacing -pitch $bump_pitch \
  -offset [expr {$bump_x0 - $core_margin - $pair_offset}] -extend_to_boundary

# Cut pitches keep the V6 and V8 arrays inside the kit's spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells rename_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
