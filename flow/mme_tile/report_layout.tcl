# Tile layout at one corner: slack, clock tree, port registers, size and threshold mix

foreach lib $::env(TILE_LIBS) {
  read_liberty $lib
}
read_db $::env(TILE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
source [file join [file dirname [info script]] setRC.tcl]
set_propagated_clock [all_clocks]
if {$::env(TILE_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(TILE_RCX_RULES)
  write_spef reports/$::env(TILE_STAGE).spef
  read_spef reports/$::env(TILE_STAGE).spef
} else {
  estimate_parasitics -placement
}

set stage $::env(TILE_STAGE)
set corner $::env(TILE_CORNER)
set prefix reports/${stage}_${corner}

# Timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
report_clock_skew -digits 1 > ${prefix}_skew.txt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# Clock arrival and slew at the flops
# Latency counts from the clock pin of the tile, as the top's tree ends there.
set block [ord::get_db_block]
set latencies {}
set slews {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  set pin [get_pins "[$inst getName]/CLK"]
  lappend slews [get_property $pin slew_max_rise]
  if {[string match SDFH* $master]} {
    dict set latencies [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
}
set values [dict values $latencies]
set latency_min [tcl::mathfunc::min {*}$values]
set latency_max [tcl::mathfunc::max {*}$values]
set latency_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

# Registers at the ports against the mean arrival
set port_flops {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  lappend port_flops [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  lappend port_flops [get_full_name [get_cells -of_objects $pin]]
}
set port_offset 0.0
foreach flop [lsort -unique $port_flops] {
  if {[dict exists $latencies $flop/CLK]} {
    set offset [expr {abs([dict get $latencies $flop/CLK] - $latency_mean)}]
    set port_offset [expr {max($port_offset, $offset)}]
  }
}

# Size and threshold mix, fill and taps aside
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open ${prefix}_summary.txt w]
puts $summary [format "$stage $corner setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary [format "$stage $corner clock_latency_ps %.1f to %.1f mean %.1f skew_ps %.1f clock_slew_ps %.1f port_register_offset_ps %.1f" \
  $latency_min $latency_max $latency_mean [expr {$latency_max - $latency_min}] \
  [tcl::mathfunc::max {*}$slews] $port_offset]
puts $summary [format "$stage $corner cells %d area_um2 %.1f utilization_pct %.1f vt_rvt_pct %.1f vt_lvt_pct %.1f vt_slvt_pct %.1f" \
  $cells $area [expr {100 * $area / $core_area}] \
  {*}[lmap flavour {R L SL} {expr {100.0 * [dict get $flavours $flavour] / $cells}}]]
close $summary
