# Scan chains by location

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 2

# Flops by position after global placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]

# Each chain takes an equal share of the flops from west to east, and within its
# share runs south to north in bands of 20 rows, alternating direction in each
# band so that no link crosses the share.
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set share [expr {int(ceil([llength $flops] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members {}
  foreach flop [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] {
    lassign $flop inst x y
    set row_band [expr {$y / $band}]
    set along [expr {$row_band % 2 ? -$x : $x}]
    lappend members [list $inst $row_band $along]
  }
  set members [lsort -integer -index 2 $members]
  set members [lsort -integer -index 1 $members]

  # The last flop drives scan_out, which the top times in functional mode too.
  # A flop whose output fans out widely is slow there, so among the last 20 the
  # one with the fewest loads ends the chain.
  set end_index [expr {[llength $members] - 1}]
  set end_loads 1000000
  for {set index [expr {max(0, [llength $members] - 20)}]} {$index < [llength $members]} {incr index} {
    set net [[[lindex $members $index 0] findITerm QN] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    if {$loads <= $end_loads} {
      set end_index $index
      set end_loads $loads
    }
  }
  set members [concat [lreplace $members $end_index $end_index] [list [lindex $members $end_index]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low, so its tie cell gives way to a buffer from the last flop.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $members end 0] getLocation]
  $buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $members] flops"
}

# Scan enable tree
# The enable reaches every scan flop and clock gate. Repair would chain buffers
# on it, so it gets a three-level tree by location instead: one buffer for each
# cluster of about 20 pins, one above each 16 of those, and a root buffer.
proc split_by_location {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set members [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $members] / 2}]
  concat [split_by_location [lrange $members 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $members $half end] $size]
}

proc place_driver {block master name members} {
  set count [llength $members]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $count}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  foreach member $members {
    [lindex $member 0] connect $net
  }
  list [$buffer findITerm A] $x $y
}

# Buffers that placement put on the enable are taken out first. Inverters come
# in pairs there, so each pin must be reached through an even number of them.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_pins {}
set stale_cells {}
set pending [list [list $enable_net 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE"} {
      if {$inverted} {
        utl::error FLW 903 "Scan enable reaches [$inst getName] inverted"
      }
      lassign [$inst getLocation] x y
      lappend enable_pins [list $iterm $x $y]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend stale_cells $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
    } else {
      utl::error FLW 904 "Scan enable drives [$inst getName] ($master)"
    }
  }
}
foreach member $enable_pins {
  [lindex $member 0] disconnect
}
set stale_nets [lmap inst $stale_cells {[$inst findITerm Y] getNet}]
foreach inst $stale_cells {
  odb::dbInst_destroy $inst
}
foreach net $stale_nets {
  odb::dbNet_destroy $net
}

set leaf_inputs {}
foreach cluster [split_by_location $enable_pins 20] {
  lappend leaf_inputs [place_driver $block BUFx4f_ASAP7_75t_R "scan_enable_leaf_[llength $leaf_inputs]" $cluster]
}
set branch_inputs {}
foreach cluster [split_by_location $leaf_inputs 16] {
  lappend branch_inputs [place_driver $block BUFx6f_ASAP7_75t_R "scan_enable_branch_[llength $branch_inputs]" $cluster]
}
lassign [place_driver $block BUFx12f_ASAP7_75t_R scan_enable_root $branch_inputs] root_input
$root_input connect $enable_net

# Timing repair may otherwise take the root out and leave the port driving the
# branches directly, without an input buffer.
[$root_input getInst] setDoNotTouch 1
puts "Scan enable tree: [llength $enable_pins] pins, [llength $leaf_inputs] leaf and [llength $branch_inputs] branch buffers"

# Supplies of the new buffers
global_connect
