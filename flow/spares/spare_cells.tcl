# Spare cell clusters for metal-only fixes
#
# Sourced after global placement and before the scan chains are stitched. Each
# cluster is one row segment of 19 RVT cells at a grid point, on the nearest
# free legal sites; the legalizer then places the rest of the logic around it.
# Every spare input sits on the cluster's tie net. The two spare flops take the
# ungated clock and the scan enable, and the stitching script puts them into
# the chains like any other scan flop.

# Cells of a cluster in row order: role and master
# A flop stands at each end and the tie cell at the middle, so that the tie
# net stays short and the cells' mean position is the segment's centre.
set ::spare_cluster_cells {
  flop_0 SDFHx1 inv_0 INVx2 buf_0 BUFx4 nand2_0 NAND2x1 nor2_0 NOR2x1 and2 AND2x2
  xor2 XOR2x1 aoi21 AOI21x1 ao22 AO22x1 tie TIELOx1 aoi22 AOI22x1 oai21 OAI21x1
  xnor2 XNOR2x1 or2 OR2x2 nor2_1 NOR2x1 nand2_1 NAND2x1 buf_1 BUFx4 inv_1 INVx2
  flop_1 SDFHx1
}
# Repeater group for the channels: two buffers and their tie
set ::spare_channel_cells {buf_0 BUFx4 tie TIELOx1 buf_1 BUFx4}

# Obstacles by row
# Fixed cells (macros, taps, end caps, port cells), hard blockages and spares
# already placed are kept clear. Soft blockages count only when asked, since
# the channel groups belong inside the channels that they mark.
proc spare_obstacles {with_soft} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {FIXED FIRM COVER LOCKED} || [string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && !$with_soft} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The free start nearest to x in one row for a segment of the given width, or
# an empty list. The row's sites are stepped outward from x in both directions.
proc spare_row_start {row x width boxes reach} {
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_low [$row_box yMin]
  set row_high [$row_box yMax]
  set blocked {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 < $row_high && $y2 > $row_low && $x2 > [$row_box xMin] && $x1 < [$row_box xMax]} {
      lappend blocked [list $x1 $x2]
    }
  }
  set origin [$row_box xMin]
  set first [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
  set steps [expr {$reach / $site_width}]
  for {set step 0} {$step <= $steps} {incr step} {
    foreach start [list [expr {$first + $step * $site_width}] [expr {$first - $step * $site_width}]] {
      if {$start < $origin || $start + $width > [$row_box xMax]} continue
      set free 1
      foreach span $blocked {
        if {[lindex $span 0] < $start + $width && [lindex $span 1] > $start} {
          set free 0
          break
        }
      }
      if {$free} {
        return $start
      }
    }
  }
  return {}
}

# Nearest free segment to a point over the rows within reach, by Manhattan cost
proc spare_site {x y width boxes reach} {
  set best {}
  set best_cost {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach || [$row_box xMax] < $x - $reach || [$row_box xMin] > $x + $reach} continue
    set start [spare_row_start $row $x $width $boxes $reach]
    if {$start eq ""} continue
    set cost [expr {$dy + abs($start + $width / 2 - $x)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best [list $row $start]
      set best_cost $cost
    }
  }
  return $best
}

# One group of spares abutted in a row segment near (x, y), in database units.
# Returns the new instances, or stops the flow if no segment is free within reach.
proc spare_group {prefix cells x y boxes reach} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set width 0
  foreach {role master_name} $cells {
    set master [$db findMaster ${master_name}_ASAP7_75t_R]
    incr width [$master getWidth]
  }
  set site [spare_site $x $y $width $boxes $reach]
  if {$site eq ""} {
    utl::error FLW 910 "No free row segment for $prefix within [expr {$reach / [$block getDbUnitsPerMicron]}] um of its grid point"
  }
  lassign $site row start

  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  set instances {}
  set position $start
  foreach {role master_name} $cells {
    set master [$db findMaster ${master_name}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $position [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr position [$master getWidth]
    lappend instances $inst
  }

  # Tie net on every input; flops keep clock, enable and scan input for later
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        $iterm connect $tie_net
      }
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
      [$inst findITerm L] connect $tie_net
    }
  }
  return $instances
}

# Clusters at a list of grid points {x y} in microns
# The flops take the ungated clock net and the scan enable port's net; the
# combinational cells and the tie are kept from repair. The flops are not,
# because the clock tree builder must reach them.
proc spare_clusters {points reach_um clock_net enable_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [spare_obstacles 1]
  set index 0
  foreach point $points {
    lassign $point x y
    set instances [spare_group spare_$index $::spare_cluster_cells \
      [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $boxes [expr {round($reach_um * $dbu)}]]
    foreach inst $instances {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
      } else {
        $inst setDoNotTouch 1
      }
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    [$block findNet spare_${index}_tie_net] setDoNotTouch 1
    incr index
  }
  puts "Spare clusters: $index, [expr {$index * [llength $::spare_cluster_cells] / 2}] cells"
  return $index
}

# Repeater groups at a list of points {x y} in microns, inside the channels
proc spare_channel_groups {points reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [spare_obstacles 0]
  set index 0
  foreach point $points {
    lassign $point x y
    set instances [spare_group spare_channel_$index $::spare_channel_cells \
      [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $boxes [expr {round($reach_um * $dbu)}]]
    foreach inst $instances {
      $inst setDoNotTouch 1
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    [$block findNet spare_channel_${index}_tie_net] setDoNotTouch 1
    incr index
  }
  puts "Spare channel groups: $index, [expr {$index * [llength $::spare_channel_cells] / 2}] cells"
  return $index
}

# Grid points at the centres of an n x m division of a box, n and m chosen so
# that the pitch is at most the given one
proc spare_grid {x1 y1 x2 y2 pitch} {
  set columns [expr {max(1, int(ceil(($x2 - $x1) / double($pitch) - 1e-6)))}]
  set rows [expr {max(1, int(ceil(($y2 - $y1) / double($pitch) - 1e-6)))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}] \
                        [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]]
    }
  }
  return $points
}

# Net of the clock's source port and of the scan enable port
proc spare_clock_net {} {
  set source [lindex [get_property [lindex [all_clocks] 0] sources] 0]
  [[ord::get_db_block] findBTerm [get_full_name $source]] getNet
}

proc spare_enable_net {} {
  [[ord::get_db_block] findBTerm scan_en] getNet
}
