# The strip's own scan chains, by clock branch and location
# Flops behind one clock gate stay together in a chain, because a link between
# branches that the clock tree delays differently is a hold risk; within a branch
# the chain runs in bands of 20 rows, south to north, turning at the end of every
# band, so that links stay short. Chain 8 takes the western branches, about half
# of the flops, and chain 9 the eastern ones.

set block [ord::get_db_block]
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set branches {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[$inst getLocation]]
  }
}

# Snake order of {item x y} records
proc snake {records} {
  upvar band band
  set keyed [lmap record $records {
    lassign $record item x y
    set row_band [expr {$y / $band}]
    list $item $row_band [expr {$row_band % 2 ? -$x : $x}]
  }]
  lmap record [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $record 0}
}

set centres {}
set total 0
dict for {name members} $branches {
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  lappend centres [list $name [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  incr total [llength $members]
}
set chain_branches {8 {} 9 {}}
set count 0
foreach centre [lsort -integer -index 1 $centres] {
  set chain [expr {$count < $total / 2 ? 8 : 9}]
  dict lappend chain_branches $chain $centre
  incr count [llength [dict get $branches [lindex $centre 0]]]
}

foreach chain {8 9} {
  set order {}
  foreach name [snake [dict get $chain_branches $chain]] {
    lappend order {*}[snake [dict get $branches $name]]
  }

  set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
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
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $order] flops"
}
global_connect
