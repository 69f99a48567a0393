# Spare clusters and channel groups of the routed top

set platform $::env(TOP_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_TILE_LEF)
read_def $::env(TOP_PICTURE_DEF)

# Centre of each cluster and group
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(channel_\d+|\d+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend cells $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set centres [dict create]
dict for {group coordinates} $cells {
  set x 0.0
  set y 0.0
  foreach {cell_x cell_y} $coordinates {
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set count [expr {[llength $coordinates] / 2}]
  dict set centres $group [list [expr {$x / $count}] [expr {$y / $count}]]
}
if {[dict size $centres] == 0} {
  error "no spare cells in $::env(TOP_PICTURE_DEF)"
}

# Only the macros and the spares are drawn. A highlighted cluster is an outline
# a few rows high, which the scaled copy loses, so each cluster also gets its
# index above it and each channel group a dot and its index.
proc save_picture {centres} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name spare_* -highlight 0
  dict for {group centre} $centres {
    lassign $centre x y
    if {[regexp {^channel_(\d+)$} $group -> index]} {
      gui::add_label $x $y "\u25cf" "center" "yellow" 20
      gui::add_label [expr {$x + 2.0}] $y $index "left center" "yellow" 20
    } else {
      gui::add_label $x [expr {$y + 1.0}] $group "bottom center" "green" 22
    }
  }
  save_image -resolution 0.25 $::env(TOP_PICTURE)
}
gui::show [list save_picture $centres] false
