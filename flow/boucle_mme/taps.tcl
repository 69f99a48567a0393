# Well taps
# Every row piece gets taps spread evenly at most 25 um apart, so no cell is more than
# 12.5 um from one. The stock tap insertion leaves row pieces under 14 um bare, and the
# channels and ring between tiles are made of such pieces.

set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_distance 25.0
set site_dbu [$site getWidth]
set tap_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set sites [expr {[$box dx] / $site_dbu}]
  set count [expr {max(1, int(ceil([microns [$box dx]] / $tap_distance)))}]
  for {set i 0} {$i < $count} {incr i} {
    set offset [expr {int(($i + 0.5) * $sites / $count)}]
    set tap [odb::dbInst_create $block $tap_master "TAP_$tap_count"]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr {[$box xMin] + $offset * $site_dbu}] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr tap_count
  }
}
puts "Taps: $tap_count in [llength [$block getRows]] row pieces"
