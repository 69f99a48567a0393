# Trial global route of the placed top, for its congestion

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

open_layout $build/placed.odb
set_global_routing_layer_adjustment M2-M7 0.25
if {[info exists grt_upper_adjustment]} {
  set_global_routing_layer_adjustment M6-M7 $grt_upper_adjustment
}
global_route -allow_congestion -congestion_report_file $build/reports/placed_congestion.rpt

estimate_parasitics -global_routing
set report [open $build/reports/placed_congestion.rpt]
set congested [regexp -all {violation type} [read $report]]
close $report
set summary [open $build/reports/placed_route_summary.txt w]
puts $summary "congested_gcell_edges $congested"
puts $summary [format "routed_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "routed_tns_ps %.1f" [sta::total_negative_slack -max]]
close $summary
