# Flat timing of the engine at one corner and in one mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set prefix $::env(FLAT_PREFIX)
set_thread_count $::env(FLAT_THREADS)

# Libraries of the corner
# The cell libraries come first, because the first Liberty read sets the units.
# The SRAM has a typical view only.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_name [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_${corner_name}_nldm_211120.lib.gz INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz \
                 OA_${vt}_${corner_name}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz \
                 SEQ_${vt}_${corner_name}_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$lib
  }
}
read_liberty $library_dir/fakeram_256x128.lib

# Netlists and parasitics
# Without LEF the design links from Liberty alone and keeps its hierarchy, so
# each tile instance takes the tile's parasitics by its path.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set tiles [get_cells -filter "ref_name == mme_tile" *]
if {[llength $tiles] != $::env(FLAT_TILES)} {
  error "found [llength $tiles] mme_tile instances, not $::env(FLAT_TILES)"
}
foreach tile $tiles {
  set path [string map {[ \\[ ] \\]} [get_full_name $tile]]
  read_spef -path $path $::env(FLAT_TILE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Constraints of the mode, with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach constraint_file $::env(FLAT_SDC) {
  read_sdc $constraint_file
}
set_propagated_clock [all_clocks]

# Slack
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > ${prefix}_hold.txt
set summary [open ${prefix}.txt w]
puts $summary [format "clock_period_ps %.1f" [get_property [get_clocks clk] period]]
puts $summary [format "setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "hold_slack_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"

# Drivers without parasitics
# A driver whose net has no load carries no wire in the SPEF and is left out.
set unannotated 0
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports $name]
  }
  set net [get_nets -of_objects $driver]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    if {[incr unannotated] <= 10} {
      puts $summary "unannotated_driver $name"
    }
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially unannotated drivers"
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "partially_unannotated_drivers $partial"

# Clock insertion at every flop
# Insertion is the late arrival of the rising edge at the flop's clock pin, from
# the clock port; skew is the spread of those arrivals over both levels.
set port_arrival [get_property [get_ports clk] arrival_max_rise]
set flops 0
set latest {0 ""}
set earliest {1e9 ""}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set arrival [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
  set name [get_full_name $pin]
  incr flops
  if {$arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
  if {$arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  # A wrapper's instance path comes before the tile's name.
  if {![regexp {^((?:[^/]*\.)?g_tile\[\d+\]\.u_tile)/} $name -> group]} {
    set group strip
  }
  dict lappend by_group $group $arrival
}
puts $summary "flops $flops"
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *] {
  set pin [get_pins -of_objects $sram -filter "name == clk"]
  puts $summary [format "macro_clock_ps %.1f %s" \
    [expr {[get_property $pin arrival_max_rise] - $port_arrival}] [get_full_name $pin]]
}
puts $summary [format "insertion_max_ps %.1f %s" {*}$latest]
puts $summary [format "insertion_min_ps %.1f %s" {*}$earliest]
puts $summary [format "skew_ps %.1f" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
dict for {group arrivals} $by_group {
  puts $summary [format "group_insertion_ps %s %.1f %.1f %d" $group \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# Clock slew at every pin of the tree
set clock_pins 0
set slowest {0 ""}
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  incr clock_pins
  set slew [get_property $pin slew_max]
  lappend slews [list $slew [get_full_name $pin]]
  if {$slew > [lindex $slowest 0]} {
    set slowest [list $slew [get_full_name $pin]]
  }
}
puts $summary "clock_pins $clock_pins"
puts $summary [format "clock_slew_max_ps %.1f %s" {*}$slowest]

# The SDC's clock-path slew limit, as the timer holds it
write_sdc -no_timestamp ${prefix}_constraints.sdc
set limit none
set constraints [open ${prefix}_constraints.sdc]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
    set limit [expr {$limit eq "none" ? $value : min($limit, $value)}]
  }
}
close $constraints
puts $summary "clock_slew_limit_ps $limit"
if {$limit ne "none"} {
  set over {}
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
      lappend over $entry
    }
  }
  puts $summary "clock_slew_over [llength $over]"
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts $summary [format "clock_slew_over_ps %.1f %s" {*}$entry]
  }
}
puts $summary "complete"
close $summary
