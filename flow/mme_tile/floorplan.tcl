# Tile die from the synthesized cell area

set tile_utilization 0.58
set tile_margin 1.08

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set row_height [expr {[$site getHeight] / double($dbu)}]
  }
}

# Flip-flops are counted at the size of their scan twin, because the scan swap
# after the floorplan grows them and the die must hold the scanned netlist.
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Square core, snapped up to whole rows
set core_side [expr {sqrt($cell_area / $tile_utilization)}]
set core_side [expr {ceil($core_side / $row_height) * $row_height}]
set die_side [expr {$core_side + 2 * $tile_margin}]
puts [format "Tile floorplan: %d instances, %d flops, %.1f um2 with scan, core %.3f um, die %.3f um" \
  [llength [$block getInsts]] $flop_count $cell_area $core_side $die_side]

set ::env(DIE_AREA) [list 0 0 $die_side $die_side]
set ::env(CORE_AREA) [list $tile_margin $tile_margin \
  [expr {$tile_margin + $core_side}] [expr {$tile_margin + $core_side}]]
unset -nocomplain ::env(CORE_UTILIZATION)
