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

# Scan enable delay
# At FF the scan enable reaches the SE pins ahead of the later registers' clock.
# Buffers behind its port buffer delay the whole tree at once, where hold repair
# would pad thousands of SE pins one by one; shift mode has 10 ns for setup.
proc scan_enable_hold {} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -corner fast]
  if {![llength $paths]} {
    return 0.0
  }
  get_property [lindex $paths 0] slack
}
set hold_margin 5
global_route -start_incremental
set slack [scan_enable_hold]
puts [format "Scan enable hold at FF: %.1f ps" $slack]
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set port_buffer [$iterm getInst]
}
set step 10.0
set delays 0
while {$slack < $hold_margin && $delays < 12} {
  set net [[$port_buffer findITerm Y] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [lmap value [$port_buffer getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}] \
    -buffer_name scan_en_delay -net_name scan_en_delayed
  incr delays
  estimate_parasitics -global_routing
  set slack [scan_enable_hold]
  puts [format "Scan enable hold at FF after %d delay buffers: %.1f ps" $delays $slack]
}
# Electrical repair with the enable free
# In functional mode the enable tree is a constant net, so its slew is seen only
# here (an inverter of the tree drove 24 SE pins at 390 ps in one run).
repair_design
repair_timing -hold -hold_margin $hold_margin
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
