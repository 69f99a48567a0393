# Placed timing at SS, with the constraints' derates and uncertainties, in one mode

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set top_mode $::env(TOP_MODE)
open_layout $build/placed.odb
estimate_parasitics -placement

set prefix $build/reports/placed_$top_mode
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
check_setup -verbose > ${prefix}_check_setup.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set flavours {R 0 L 0 SL 0}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set summary [open ${prefix}_summary.txt w]
puts $summary "mode $top_mode"
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary "cells $cells"
puts $summary "open_supply_pins $open_supplies"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "rvt_lvt_slvt_pct %.1f %.1f %.1f" {*}[lmap flavour {R L SL} {
  expr {100.0 * [dict get $flavours $flavour] / $cells}}]]
close $summary
