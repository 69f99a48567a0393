# Global routing of the top, the strip's clock delay on routed wires, and repair at SS and FF

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/clock_data.tcl

open_layout $build/cts.odb
source $flow_dir/supplies.tcl
set_propagated_clock [all_clocks]

# Capacity
# A quarter of every layer's tracks is kept back for the detailed router's access
# to pins and for the trunk's wide wires.
set_global_routing_layer_adjustment M2-M7 0.25
if {[info exists grt_upper_adjustment]} {
  set_global_routing_layer_adjustment M6-M7 $grt_upper_adjustment
}
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# The strip's delay is set again on routed wires, where the H-tree's long nets
# read differently from their placement estimate.
global_route -start_incremental
set parasitics_option -global_routing
source $flow_dir/strip_delay.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_delay.rpt
estimate_parasitics -global_routing

read_constraints_on_tree
estimate_parasitics -global_routing

# Repair on routed wires
set setup_margin 5
set hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing

# Antennas
# ASAP7's technology LEF states no antenna rule, so this finds nothing; it stays
# for a kit that has them.
repair_antennas -iterations 5
check_antennas -report_file $build/reports/grt_antennas.log
check_placement -verbose

foreach corner $corners {
  puts [format "After global routing at %s: setup %.1f ps (TNS %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

write_guides $build/route.guide
write_db $build/grt.odb
