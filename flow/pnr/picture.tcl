# Picture of a saved stage, drawn from its DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {[info exists ::env(TILE_LEF)]} {
  read_lef $::env(TILE_LEF)
}
read_def $::env(PICTURE_DEF)

# Cells under a pixel are not drawn, so the wide top needs a wide picture.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
