# Picture of the ECO's corner of the strip, with the new cells highlighted

set platform $::env(TOP_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_TILE_LEF)
read_def $::env(TOP_PICTURE_DEF)

# The box holds every new cell and the command decoder's registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match eco_clear_* [$inst getName]] || [string match u_command_decoder.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set margin [expr {3.0 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]

proc save_picture {area} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible false
  select -type Inst -name eco_clear_* -highlight 0
  save_image -area $area -resolution 0.02 $::env(TOP_PICTURE)
}
gui::show [list save_picture $area] false
