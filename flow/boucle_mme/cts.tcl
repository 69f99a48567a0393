# Top clock tree: trunk and H-tree to the tiles, and the strip's own tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

open_layout $build/placed.odb

source $flow_dir/clock_tree.tcl
source $flow_dir/supplies.tcl
detailed_placement

# Trunk wiring rule
# The kit's width table on M6 and M7 skips double width (0.064 um, an even multiple
# of the least width, which the rules forbid), so the trunk and the H-tree take the
# next legal width, 0.16 um, with twice the wide-wire spacing.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.144}
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Strip tree
# The tree builder works below the strip's tap and below each clock gate, and
# leaves the trunk, the H-tree and the tile leaves as they stand. The SRAMs'
# clock pins stay off its net, or it would give them a macro tree of their own
# that clocks them well ahead of the registers. The sink slew aim of 45 ps at SS
# leaves room for routing under the 60 ps that sign-off allows at TT.
set strip_nets [list [$strip_net getName] [$free_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend strip_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $strip_nets -max_skew 40 -max_slew 45 -apply_ndr none \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
estimate_parasitics -placement

# SRAM clocks
# Each SRAM takes the strip tree's leaf net whose buffer stands nearest its clock pin.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set leaf_drivers [$net getName] [$iterm getInst]
    }
  }
}
foreach iterm $sram_pins {
  lassign [pin_centre $iterm] x y
  set nearest ""
  set best 1e9
  dict for {name driver} $leaf_drivers {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs([microns $dx] - $x) + abs([microns $dy] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $name
    }
  }
  $iterm connect [$block findNet $nearest]
  puts [format "SRAM %s clocked from %s, %.1f um away" [[$iterm getInst] getName] $nearest $best]
}
estimate_parasitics -placement

global_connect
detailed_placement

# The trunk, the H-tree, the leaves and the strip's own buffers stand as planned
# through every repair.
foreach inst $clock_tree_cells {
  $inst setDoNotTouch 1
}
foreach net [concat $tree_nets $leaf_nets] {
  $net setDoNotTouch 1
}

write_db $build/cts_tree.odb
