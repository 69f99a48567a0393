# Top floorplan: die, tile array, SRAMs, rows, taps, pins and power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_TILE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design $top_name
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Macros by master
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mme_tile {
      # Bus brackets in instance names may be escaped.
      if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        error "tile instance [$inst getName] has no index"
      }
      dict set tiles $index $inst
    }
    fakeram_256x128 {
      lappend srams $inst
    }
  }
}
# The array has four columns, and as many rows as the netlist has tiles for.
set tile_count [dict size $tiles]
set tile_rows [expr {$tile_count / 4}]
if {$tile_count % 4 != 0 || $tile_rows < 3 || $tile_rows > 4 || [llength $srams] != 2} {
  error "expected 12 or 16 tiles and 2 SRAMs, found $tile_count and [llength $srams]"
}
puts "Tile array: 4 columns x $tile_rows rows"

# SRAM 0, which takes accumulator columns 0 and 1, is the first by name and stands west.
set srams [lmap name [lsort -dictionary [lmap inst $srams {$inst getName}]] {$block findInst $name}]

set tile_master [$db findMaster mme_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [$db findMaster fakeram_256x128]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Die
# Channels aim 0.1 um under their 12 um limit and are cut down to whole sites and
# rows, because place_macro moves each tile onto the routing tracks by up to 0.05 um.
# The strip holds the upright SRAMs with 8 um to spare, above them.
set channel_x [expr {floor(11.9 / $site_width) * $site_width}]
set channel_y [expr {floor(11.9 / $row_height) * $row_height}]
set ring_x [expr {floor(12.0 / $site_width) * $site_width}]
set ring_y [expr {floor(12.0 / $row_height) * $row_height}]
set sram_margin 4.0
set strip_height [expr {ceil(($sram_height + 2 * $sram_margin) / $row_height) * $row_height}]
set array_bottom [expr {$strip_height + $channel_y}]
set die_width [expr {2 * $ring_x + 4 * $tile_width + 3 * $channel_x}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {$array_bottom + $tile_rows * $tile_height + ($tile_rows - 1) * $channel_y + $ring_y}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]

# The core stands 4 rows inside the die, so that pins at the edge clear the M5 straps.
set core_margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um from tiles of %.3f x %.3f um, strip %.3f um" \
  $die_width $die_height $tile_width $tile_height $strip_height]

# Tile array
# Tiles are numbered row-major from the south-west. Columns 2 and 3 are mirrored
# about the y axis, so their operand pins face the east edge.
dict for {index inst} $tiles {
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  set x [expr {$ring_x + $column * ($tile_width + $channel_x)}]
  set y [expr {$array_bottom + $row * ($tile_height + $channel_y)}]
  set orientation [expr {$column >= 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# SRAMs
# The two stand one bump pitch apart about the centre line, their pin edges facing
# each other, so a bump column runs over each and the fixup sits between their pins.
# They stand on the core's lower edge: below them the core's M5 straps would end in
# short stubs, which the grid generator joins by M8 pieces too close to the first
# M8 strap for the spacing rule.
set bump_pitch 50.0
set centre_x [expr {$die_width / 2.0}]
foreach inst $srams side {-1 1} orientation {MY R0} {
  set x [expr {$centre_x + $side * $bump_pitch / 2.0 - $sram_width / 2.0}]
  place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation $orientation
}

foreach inst [concat [dict values $tiles] $srams] {
  $inst setPlacementStatus FIRM
}

# Rows around the macros
set macro_halo 1.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels
# Channels between tiles carry repeaters and the clock tree only. Their blockages
# keep the global placer's logic out; placement makes them soft afterwards, so that
# repair buffers may still be legalised there.
proc tile_box {index} {
  upvar tiles tiles
  set box [[dict get $tiles $index] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set channel_boxes {}
set top_row [expr {4 * ($tile_rows - 1)}]
for {set column 0} {$column < 3} {incr column} {
  lassign [tile_box $column] - y1 x1 -
  lassign [tile_box [expr {$top_row + $column + 1}]] x2 - - y2
  lappend channel_boxes [list $x1 $y1 $x2 $y2]
}
for {set row 0} {$row < $tile_rows - 1} {incr row} {
  lassign [tile_box [expr {4 * $row}]] x1 - - y1
  lassign [tile_box [expr {4 * ($row + 1) + 3}]] - y2 x2 -
  lappend channel_boxes [list $x1 $y1 $x2 $y2]
}
set strip_top [expr {round($strip_height * $dbu)}]
lassign [tile_box 0] x1 y2
lassign [tile_box 3] - - x2
lappend channel_boxes [list $x1 $strip_top $x2 $y2]

# The ring beside and above the array is kept for port buffers, taps and scan
# returns in the same way.
set die_box [$block getDieArea]
lassign [tile_box 0] array_west
lassign [tile_box [expr {$tile_count - 1}]] - - array_east array_north
lappend channel_boxes [list [$die_box xMin] $strip_top $array_west [$die_box yMax]]
lappend channel_boxes [list $array_east $strip_top [$die_box xMax] [$die_box yMax]]
lappend channel_boxes [list $array_west $array_north $array_east [$die_box yMax]]
foreach box $channel_boxes {
  odb::dbBlockage_create $block {*}$box
}

source $flow_dir/scan_swap.tcl
source $flow_dir/taps.tcl
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
