# Layout picture from a DEF

set platform $::env(TOP_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_TILE_LEF)
read_def $::env(TOP_PICTURE_DEF)

# The supply nets would hide the cells, so they are left out.
proc save_picture {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution 0.25 $::env(TOP_PICTURE)
}
gui::show save_picture false
