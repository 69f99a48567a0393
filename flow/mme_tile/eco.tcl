# ECO on the routed tile

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}

set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/eco_summary.txt w]

proc report_slack {summary label} {
  foreach name $::env(CORNERS) {
    puts $summary [format "eco %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $label $name [worst_slack -corner $name -max] [total_negative_slack -corner $name -max] \
      [worst_slack -corner $name -min] [total_negative_slack -corner $name -min]]
  }
}

# Pins of every signal net with their places, to find the nets that the repair touches
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
        [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

report_slack $summary before
set setup_misses [expr {[worst_slack -max] < 0}]
set hold_misses [expr {[worst_slack -min] < 0}]

if {$setup_misses || $hold_misses} {
  puts $summary "eco repair setup_misses $setup_misses hold_misses $hold_misses"
  # Repair on extracted wires, then legalize the new and resized cells
  remove_fillers
  set before [net_pins $block]
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  check_placement -verbose

  # Nets whose pins were added, removed or moved lose their wires and are routed again.
  set after [net_pins $block]
  set rerouted 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts $summary "eco cells_added [expr {[llength [$block getInsts]] - $cells_before}] nets_rerouted $rerouted"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
  }
  report_slack $summary after
} else {
  puts $summary "eco nothing to repair"
}
close $summary

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
