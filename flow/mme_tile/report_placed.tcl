# Placed tile at the slow corner: timing, size and threshold mix

foreach lib $::env(TILE_LIBS) {
  read_liberty $lib
}
read_db placed.odb
set tile_mode $::env(TILE_MODE)
read_sdc $::env(TILE_SDC)
source $::env(TILE_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# Timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > reports/placed_${tile_mode}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > reports/placed_${tile_mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/placed_${tile_mode}_electrical.txt
check_setup -verbose > reports/placed_${tile_mode}_check_setup.txt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]

# Size and threshold mix, fill and taps aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
# Supplies and legality
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
check_placement -report_file_name reports/placed_${tile_mode}_legality.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file reports/placed_${tile_mode}_grid_$net.txt
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set die [$block getDieArea]

set summary [open reports/placed_${tile_mode}_summary.txt w]
puts $summary [format "placed $tile_mode setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $setup_wns $setup_tns $hold_wns]
puts $summary [format "placed cells %d area_um2 %.1f core_um2 %.1f utilization_pct %.1f die_um %.3f x %.3f" \
  $cells $area $core_area [expr {100 * $area / $core_area}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary "placed open_supply_pins $open_supplies"
puts $summary [format "placed vt_rvt_pct %.1f vt_lvt_pct %.1f vt_slvt_pct %.1f" \
  {*}[lmap flavour {R L SL} {expr {100.0 * [dict get $flavours $flavour] / $cells}}]]
close $summary

if {$tile_mode ne "func"} {
  exit
}

# Views for other tools
write_def placed.def
write_verilog placed.v

# Netlist for the equivalence check
# The RTL ties the scan outputs low, so the check compares the design without them.
foreach chain {0 1} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  odb::dbBTerm_destroy $port
  $net rename "scan_out_link_$chain"
}
write_verilog placed_functional.v
