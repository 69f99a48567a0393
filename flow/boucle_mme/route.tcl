# Detailed routing of the top, antennas and fill

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

open_layout $build/grt.odb
source $flow_dir/supplies.tcl
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
repair_antennas
check_antennas -report_file $build/reports/route_antennas.log

source $flow_dir/fill.tcl
global_connect
check_placement -verbose

write_db $build/route.odb
write_def $build/route.def
