# Picture of a part of a saved stage, drawn from its DEF with its cells and
# without signal wires. PICTURE_AREA is "x1 y1 x2 y2" in microns and
# PICTURE_CELLS a file with one instance name a line, whose boxes in microns
# are written to PICTURE_BOXES for marking on the picture.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {[info exists ::env(TILE_LEF)]} {
  read_lef $::env(TILE_LEF)
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set cells {}
set file [open $::env(PICTURE_CELLS)]
foreach name [split [read $file] "\n"] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no instance $name in $::env(PICTURE_DEF)"
  }
  lappend cells $inst
}
close $file
if {[llength $cells] == 0} {
  error "picture: no instance to highlight"
}
set units [$block getDbUnitsPerMicron]
set boxes [open $::env(PICTURE_BOXES) w]
foreach inst $cells {
  set box [$inst getBBox]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $boxes
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
