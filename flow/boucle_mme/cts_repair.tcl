# Clock branches of the strip, and repair behind the tree, at SS and FF together

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/clock_data.tcl

open_layout $build/cts_tree.odb
source $flow_dir/supplies.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set parasitics_option -placement
source $flow_dir/strip_gates.tcl
source $flow_dir/strip_delay.tcl
global_connect
detailed_placement

read_constraints_on_tree
estimate_parasitics -placement

# Margins
# Setup keeps 10 ps for the routed wires. Hold keeps 5 ps: the scan links between
# neighbouring flops sit just above zero at FF, and a larger margin buys thousands
# of buffers for them.
set setup_margin 10
set hold_margin 5

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
global_connect
detailed_placement
check_placement -verbose

foreach corner $corners {
  puts [format "After repair at %s: setup %.1f ps (TNS %.1f), hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

write_db $build/cts.odb
write_def $build/cts.def
