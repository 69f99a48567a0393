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

# Supplies of the new buffers
global_connect
