# Top layout at one corner: slack, clock tree, size and threshold mix

set flow_dir [file dirname [file normalize [info script]]]
set ::env(TOP_CORNERS) $::env(TOP_CORNER)
set top_mode [expr {[info exists ::env(TOP_MODE)] ? $::env(TOP_MODE) : "func"}]
source $flow_dir/setup.tcl
source $flow_dir/clock_data.tcl

open_layout $::env(TOP_DATABASE)
set_propagated_clock [all_clocks]
set parasitics $::env(TOP_PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
read_constraints_on_tree

set stage $::env(TOP_STAGE)
set corner $::env(TOP_CORNER)
set prefix $build/reports/${stage}_${corner}
set block [ord::get_db_block]

# Timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
report_clock_skew -digits 1 > ${prefix}_skew.txt

# Clock arrivals
# Tile flops are reckoned at their pin's arrival plus the tile view's
# max_clock_tree_path at that pin's slew.
set tile_lib [dict get {slow TOP_TILE_LIB fast TOP_TILE_LIB_FAST} $corner]
set arrivals [clock_arrivals $block $::env($tile_lib)]

# Clock slew at the sinks (register, gate and macro clock pins) and inside the tree
set sink_slews {0}
set tree_slews {0}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max_rise]
  if {[get_property $pin is_register_clock] || [get_property [get_cells -of_objects $pin] is_macro]} {
    lappend sink_slews $slew
  } else {
    lappend tree_slews $slew
  }
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
lassign [spread [dict get $arrivals tile_pins]] tile_pin_min tile_pin_max tile_pin_mean
lassign [spread [dict get $arrivals tile_flops]] tile_flop_min tile_flop_max tile_flop_mean
lassign [spread [dict get $arrivals strip]] strip_min strip_max strip_mean
lassign [spread [dict get $arrivals gated]] - - gated_mean
lassign [spread [dict get $arrivals sram]] sram_min sram_max -
set all_flops [concat [dict get $arrivals tile_flops] [dict get $arrivals strip]]
lassign [spread $all_flops] all_min all_max

# Size and threshold mix, fill and taps aside
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

set summary [open ${prefix}_summary.txt w]
puts $summary [format "$stage $corner setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary [format "$stage $corner tile_pin_ps %.1f to %.1f mean %.1f tile_flops_ps %.1f to %.1f mean %.1f" \
  $tile_pin_min $tile_pin_max $tile_pin_mean $tile_flop_min $tile_flop_max $tile_flop_mean]
puts $summary [format "$stage $corner strip_flops_ps %.1f to %.1f mean %.1f gated_mean %.1f sram_ps %.1f to %.1f" \
  $strip_min $strip_max $strip_mean $gated_mean $sram_min $sram_max]
puts $summary [format "$stage $corner insertion_ps %.1f skew_ps %.1f strip_skew_ps %.1f sink_slew_ps %.1f tree_slew_ps %.1f" \
  $all_max [expr {$all_max - $all_min}] [expr {$strip_max - $strip_min}] \
  [tcl::mathfunc::max {*}$sink_slews] [tcl::mathfunc::max {*}$tree_slews]]
puts $summary [format "$stage $corner cells %d area_um2 %.1f vt_rvt_pct %.1f vt_lvt_pct %.1f vt_slvt_pct %.1f" \
  $cells $area {*}[lmap flavour {R L SL} {expr {100.0 * [dict get $flavours $flavour] / $cells}}]]
close $summary
