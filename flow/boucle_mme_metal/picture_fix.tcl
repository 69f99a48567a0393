# Picture of release 1.4's corner of the strip: the used spares and the nets
# whose wires changed, highlighted

set platform $::env(TOP_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_TILE_LEF)
read_def $::env(TOP_PICTURE_DEF)

# The box holds every pin of the nets whose wires changed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed [split [string trim [read [open $::env(METAL_CHANGED_NETS)]]] \n]
set xs {}
set ys {}
foreach name $changed {
  if {[string match spare_*_tie_net $name]} continue
  foreach iterm [[$block findNet $name] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set margin [expr {3.0 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]

proc save_picture {area changed} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach name $changed {
    if {![string match spare_*_tie_net $name]} {
      select -type Net -name $name -highlight 1
    }
  }
  foreach name [split [string trim [read [open $::env(METAL_USED_SPARES)]]] \n] {
    if {![string match #* $name]} {
      select -type Inst -name $name -highlight 0
    }
  }
  save_image -area $area -resolution 0.02 $::env(TOP_PICTURE)
}
gui::show [list save_picture $area $changed] false
