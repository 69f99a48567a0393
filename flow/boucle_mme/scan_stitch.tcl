# The strip's own scan chains, by location
# Chain 8 takes the western half of the strip's scan flops and chain 9 the
# eastern half. Each runs through its half in bands of 20 rows, south to north,
# turning at the end of every band, so that links stay short.

set block [ord::get_db_block]
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {([llength $flops] + 1) / 2}]

foreach chain {8 9} members [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
  set order [lmap member $members {
    lassign $member inst x y
    set row_band [expr {$y / $band}]
    list $inst $row_band [expr {$row_band % 2 ? -$x : $x}]
  }]
  set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

  set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach member $order {
    set flop [lindex $member 0]
    [$flop findITerm SI] connect $link
    set output [$flop findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_${chain}_[$flop getName]"]
      $output connect $link
    }
  }

  # The RTL ties the chain's output low; a buffer from the last flop replaces the tie.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set last [lindex $order end 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $order] flops"
}
global_connect
