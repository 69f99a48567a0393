# Spare clusters in the strip and repeater groups in the channels

source [file dirname [file normalize [info script]]]/../spares/spare_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Tiles, SRAMs and core by query
set tile_boxes {}
set sram_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set outline [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {$master eq "mme_tile"} {
    lappend tile_boxes $outline
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend sram_boxes $outline
  }
}
set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  core_x1 core_y1 core_x2 core_y2
set tile_x1s [lsort -real -unique [lmap box $tile_boxes {lindex $box 0}]]
set tile_x2s [lsort -real -unique [lmap box $tile_boxes {lindex $box 2}]]
set tile_y1s [lsort -real -unique [lmap box $tile_boxes {lindex $box 1}]]
set tile_y2s [lsort -real -unique [lmap box $tile_boxes {lindex $box 3}]]

# Strip clusters
# The strip's rows run from the core's south edge to the channel under the
# first tile row, whose blockage marks their top. Its grid
# has the pitch nearest 24 um. Points over the gap between the SRAMs give way
# to one column on the gap's centre line, where the fixup unit, the converter
# and the result register stand. Points over an SRAM move beside its outer
# edge, so that the logic along that edge keeps a cluster near, except in the
# top row, whose points over an SRAM move into the rows above it.
set strip_y2 [lindex $tile_y1s 0]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([microns [$box yMax]] - [lindex $tile_y1s 0]) < 0.01 && [microns [$box xMax]] - [microns [$box xMin]] > ($core_x2 - $core_x1) / 2} {
    set strip_y2 [microns [$box yMin]]
  }
}
set columns [expr {max(1, round(($core_x2 - $core_x1) / 24.0))}]
set rows [expr {max(1, round(($strip_y2 - $core_y1) / 24.0))}]
set sram_x1 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
set sram_x2 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]]
set sram_y1 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
set sram_y2 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 3}]]
set sram_left [lsort -real -index 0 $sram_boxes]
set gap_x [expr {([lindex $sram_left 0 2] + [lindex $sram_left 1 0]) / 2.0}]

set points {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_y1 + ($row + 0.5) * ($strip_y2 - $core_y1) / $rows}]
  set beside_srams [expr {$y > $sram_y1 && $y < $sram_y2}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x1 + ($column + 0.5) * ($core_x2 - $core_x1) / $columns}]
    if {$beside_srams && $x > $sram_x1 && $x < $sram_x2} {
      foreach box $sram_boxes {
        lassign $box x1 - x2
        if {$x >= $x1 && $x <= $x2} {
          if {$row == $rows - 1} {
            lappend points [list $x [expr {($sram_y2 + $strip_y2) / 2.0}]]
          } else {
            lappend points [list [expr {$x2 < $gap_x ? $x1 - 6.0 : $x2 + 6.0}] $y]
          }
        }
      }
      continue
    }
    lappend points [list $x $y]
  }
  if {$beside_srams} {
    lappend points [list $gap_x $y]
  }
}
spare_clusters $points 10 [spare_clock_net] [spare_enable_net]

# Channel groups
# One at each crossing of the channels between tiles, and one where each
# channel meets the ring, for repeater fixes on the long tile wires.
set channel_xs {}
for {set i 0} {$i < [llength $tile_x2s] - 1} {incr i} {
  lappend channel_xs [expr {([lindex $tile_x2s $i] + [lindex $tile_x1s [expr {$i + 1}]]) / 2.0}]
}
set channel_ys {}
for {set i 0} {$i < [llength $tile_y2s] - 1} {incr i} {
  lappend channel_ys [expr {([lindex $tile_y2s $i] + [lindex $tile_y1s [expr {$i + 1}]]) / 2.0}]
}
set groups {}
foreach y $channel_ys {
  foreach x $channel_xs {
    lappend groups [list $x $y]
  }
}
set north_y [expr {([lindex $tile_y2s end] + $core_y2) / 2.0}]
foreach x $channel_xs {
  lappend groups [list $x $north_y]
}
set west_x [expr {($core_x1 + [lindex $tile_x1s 0]) / 2.0}]
set east_x [expr {([lindex $tile_x2s end] + $core_x2) / 2.0}]
foreach y $channel_ys {
  lappend groups [list $west_x $y] [list $east_x $y]
}
spare_channel_groups $groups 6
