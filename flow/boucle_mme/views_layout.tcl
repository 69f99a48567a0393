# Top abstract and netlist with supply connections, from the final database

set input $::env(VIEWS_INPUT)
set out $::env(VIEWS_OUT)
read_db $input/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bumps
set bumps {VDD {} VSS {}}
set bump_file [open $input/bumps.csv]
gets $bump_file
while {[gets $bump_file line] >= 0} {
  lassign [split $line ,] net x y size
  dict lappend bumps $net [list $x $y $size]
}
close $bump_file

# Supply pins at the bumps
# The grid makes every M9 strap a pin over its whole length, but a bump lands only on
# the straps of its own rail that lie fully under its pad, as the IR check feeds them.
# Those parts become the pins, one port a bump, so that the abstract shows where the
# bumps go.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set layer [[$block getTech] findLayer M9]
  set shapes 0
  foreach bump [dict get $bumps $net_name] {
    lassign $bump x y size
    set half [expr {round($size / 2.0 * $dbu)}]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set covered 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 < $x - $half || $x1 > $x + $half} continue
      odb::dbBox_create $bpin $layer $x0 [expr {max($y0, $y - $half)}] $x1 [expr {min($y1, $y + $half)}]
      incr covered
    }
    if {!$covered} {
      error "no $net_name strap lies under the bump at [expr {$x / double($dbu)}], [expr {$y / double($dbu)}]"
    }
    incr shapes $covered
  }
  puts "$net_name: [llength [dict get $bumps $net_name]] bumps, $shapes pin shapes on [llength $straps] straps"
}

set view_name [$block getName]
write_abstract_lef -bloat_occupied_layers $out/$view_name.lef
write_verilog -include_pwr_gnd $out/${view_name}_pg.v
