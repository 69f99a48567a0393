# Top clock: trunk from the corner pin, H-tree to the tile clock pins, strip branch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer of the tree at a planned place, driving a new net named after it
proc clock_buffer {name master_name location input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_tree_cells $inst
  lappend ::clock_tree_nets $output_net
  return $output_net
}

set clock_tree_cells {}
set clock_tree_nets {}

# Sinks by kind
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tile_pins {}
set sram_pins {}
set strip_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  switch [[$inst getMaster] getName] {
    mme_tile {
      regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index
      dict set tile_pins $index $iterm
    }
    fakeram_256x128 {
      lappend sram_pins $iterm
    }
    default {
      lappend strip_pins $iterm
    }
  }
}
set tile_rows [expr {[dict size $tile_pins] / 4}]
if {[dict size $tile_pins] % 4 != 0 || $tile_rows < 3 || $tile_rows > 4 || [llength $sram_pins] != 2} {
  error "clock reaches [dict size $tile_pins] tiles and [llength $sram_pins] SRAMs"
}
puts "Clock sinks: [dict size $tile_pins] tiles, 2 SRAMs, [llength $strip_pins] strip registers and clock gates"

# Tree geometry
# Tile clock pins stand at the middle of each tile's south edge, mirrored copies
# too. Each leaf buffer sits in the channel straight below its pin. The leaves
# form a square grid of the tile pitch, so the H-tree's inner nodes fall into
# the vertical channels. Its third-level junctions lie over tiles and carry no
# buffer: each second-level buffer drives four leaves over an H of wire.
#
# With three tile rows the root stands on the middle row's leaf line. The
# second-level buffers of rows 0 and 1 stand half a pitch below it and drive
# four leaves, those of row 2 half a pitch above it and drive two, so every
# leaf keeps the same length of wire from the root.
set tile_boxes {}
dict for {index iterm} $tile_pins {
  dict set tile_boxes $index [[$iterm getInst] getBBox]
}
set channel_height [microns [expr {[[dict get $tile_boxes 4] yMin] - [[dict get $tile_boxes 0] yMax]}]]
set columns {}
set leaf_rows {}
for {set i 0} {$i < 4} {incr i} {
  lappend columns [lindex [pin_centre [dict get $tile_pins $i]] 0]
}
for {set i 0} {$i < $tile_rows} {incr i} {
  lappend leaf_rows [expr {[microns [[dict get $tile_boxes [expr {4 * $i}]] yMin]] - $channel_height / 2.0}]
}
proc middle {a b} {
  expr {($a + $b) / 2.0}
}
set centre_x [middle [lindex $columns 0] [lindex $columns 3]]
set centre_y [middle [lindex $leaf_rows 0] [lindex $leaf_rows end]]
set branch_x [list [middle {*}[lrange $columns 0 1]] [middle {*}[lrange $columns 2 3]]]
set branch_y [list [middle {*}[lrange $leaf_rows 0 1]] [middle {*}[lrange $leaf_rows end-1 end]]]

# Cells
# SLVT buffers keep the 650 um from the corner short in time. Node buffers are
# sized for about 130 um of wire and two loads, the second level for an H of
# about 260 um and four leaves.
set trunk_cell BUFx16f_ASAP7_75t_SL
set node_cell BUFx16f_ASAP7_75t_SL
set leaf_cell BUFx8_ASAP7_75t_SL
set strip_tap_cell BUFx12f_ASAP7_75t_SL

# Trunk
# From the pin at the south-west corner it rises to the strip's middle height,
# runs east through the strip to the array's centre line and up the central
# channel to the H-tree's root, with a buffer at most 130 um apart. The buffer at
# the turn under the centre line also feeds the strip's own branch.
set sram_box [[[lindex $sram_pins 0] getInst] getBBox]
set strip_middle [microns [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]]
set port_box [$clock_port getBBox]
set pin_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core_box [$block getCoreArea]
set trunk_start [list $pin_x [expr {[microns [$core_box yMin]] + 1.0}]]
set trunk_turn [list $centre_x $strip_middle]
set trunk_spacing 130.0

proc leg_points {from to spacing} {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set steps [expr {max(1, int(ceil($length / $spacing)))}]
  set points {}
  for {set i 1} {$i <= $steps} {incr i} {
    set share [expr {double($i) / $steps}]
    # Along an L: first north or south, then east or west
    set walked [expr {$share * $length}]
    set rise [expr {abs($y2 - $y1)}]
    if {$walked <= $rise} {
      lappend points [list $x1 [expr {$y1 + ($y2 > $y1 ? 1 : -1) * $walked}]]
    } else {
      lappend points [list [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($walked - $rise)}] $y2]
    }
  }
  return $points
}

# The port's own net keeps only the first trunk buffer.
set strip_sinks [concat $strip_pins $sram_pins]
foreach iterm [concat [dict values $tile_pins] $strip_sinks] {
  $iterm disconnect
}
set trunk_net [clock_buffer clock_trunk_0 $trunk_cell $trunk_start $clock_net]
set count 1
foreach point [leg_points $trunk_start $trunk_turn $trunk_spacing] {
  set trunk_net [clock_buffer clock_trunk_$count $trunk_cell $point $trunk_net]
  incr count
}
set turn_net $trunk_net
set root_point [list $centre_x $centre_y]
foreach point [lrange [leg_points $trunk_turn $root_point $trunk_spacing] 0 end-1] {
  set trunk_net [clock_buffer clock_trunk_$count $trunk_cell $point $trunk_net]
  incr count
}

# H-tree
set root_net [clock_buffer clock_htree_root $node_cell $root_point $trunk_net]
set leaf_nets {}
foreach side {0 1} side_x $branch_x {
  set side_net [clock_buffer clock_htree_$side $node_cell [list $side_x $centre_y] $root_net]
  foreach half {0 1} half_y $branch_y {
    set quarter_net [clock_buffer clock_htree_$side$half $node_cell [list $side_x $half_y] $side_net]
    foreach column_offset {0 1} {
      set column [expr {2 * $side + $column_offset}]
      foreach row_offset {0 1} {
        set row [expr {2 * $half + $row_offset}]
        if {$row >= $tile_rows} continue
        set index [expr {4 * $row + $column}]
        set leaf_net [clock_buffer clock_leaf_$index $leaf_cell \
          [list [lindex $columns $column] [lindex $leaf_rows $row]] $quarter_net]
        [dict get $tile_pins $index] connect $leaf_net
        lappend leaf_nets $leaf_net
      }
    }
  }
}
set tree_nets [concat [list $clock_net] [lmap net $clock_tree_nets {expr {$net in $leaf_nets ? [continue] : $net}}]]

# Strip branch
# The strip's registers, clock gates and SRAMs hang on a tap beside the trunk's
# turn. The tree builder balances no gated branch against a free one below a net
# that it is given, so the free registers get a buffer level of their own, which
# stands for the clock gates' delay. The SRAMs join the tree afterwards.
set strip_tap_point [list [expr {$centre_x + 1.0}] [expr {$strip_middle - 1.0}]]
set strip_net [clock_buffer clock_strip_tap $strip_tap_cell $strip_tap_point $turn_net]
set free_net [clock_buffer clock_strip_free $strip_tap_cell \
  [list [expr {$centre_x + 2.0}] [expr {$strip_middle - 1.0}]] $strip_net]
set gates 0
foreach iterm $strip_pins {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $strip_net
    incr gates
  } else {
    $iterm connect $free_net
  }
}
puts "Strip branch: $gates clock gates on the tap, [expr {[llength $strip_pins] - $gates}] registers behind it"
puts [format "Clock trunk: %d buffers, turn at (%.2f, %.2f), H-tree root at (%.2f, %.2f)" \
  $count {*}$trunk_turn $centre_x $centre_y]
