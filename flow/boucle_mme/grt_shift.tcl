# Hold repair in shift mode on routed wires, at SS and FF together

# Functional mode holds the scan enable low, so its paths to the SE pins get no
# hold repair there; shift mode times them with the enable free.
set top_mode shift
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

open_layout $build/grt.odb
source $flow_dir/supplies.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_constraints_on_tree
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -hold -hold_margin 5
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_shift.rpt
estimate_parasitics -global_routing
check_placement -verbose

foreach corner $corners {
  puts [format "Shift mode after global routing at %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

write_guides $build/route.guide
write_db $build/grt.odb
