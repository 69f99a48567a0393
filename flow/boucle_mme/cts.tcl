# Top clock tree: trunk and H-tree to the tiles, and the strip's own tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/clock_data.tcl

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
# Each SRAM gets a buffer of its own at its clock pin, fed from the net above the
# free registers' leaf buffer that stands nearest, so the SRAM sees the clock one
# buffer down the tree as the registers do. A gated leaf would stop the SRAM's
# clock with its gate, and a leaf net of its own would slow the edge at the SRAM.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq "" || [$source getName] ne "clock_strip_free"} continue
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set leaf_drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set sram_count 0
foreach iterm $sram_pins {
  set location [pin_centre $iterm]
  lassign $location x y
  set nearest ""
  set best 1e9
  dict for {name driver} $leaf_drivers {
    lassign [$driver getLocation] dx dy
    set distance [expr {abs([microns $dx] - $x) + abs([microns $dy] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set sram_net [clock_buffer clock_sram_$sram_count BUFx6f_ASAP7_75t_SL $location $feed]
  $iterm connect $sram_net
  incr sram_count
  puts [format "SRAM %s clocked beside %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] $best]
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
