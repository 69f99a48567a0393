# Final top: parasitics, DEF and netlist for sign-off, and a first IR drop

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

open_layout $build/eco.odb
source $flow_dir/supplies.tcl
set_propagated_clock [all_clocks]

# The DEF is written before extraction, which drops the router's patches.
write_def $build/final.def
write_verilog $build/final.v
write_db $build/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# IR drop
# The platform gives M8 and M9 no resistance, so they get the extraction rules'
# values. Each rail is fed at its bumps: 16 um pads on the M9 straps. Only the
# top's own cells draw current here, since the tile and SRAM views carry no
# power, so the figure is an estimate below sign-off's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
read_spef $build/final.spef
set supply 0.63
set bumps [open $build/bumps.csv]
gets $bumps
set sources {VDD {} VSS {}}
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] net x y size
  dict lappend sources $net "$x, $y, $size, [expr {$net eq "VDD" ? $supply : 0.0}]"
}
close $bumps
set summary [open $build/reports/final_ir.txt w]
foreach net {VDD VSS} {
  set file $build/reports/final_ir_$net.vsrc
  set channel [open $file w]
  puts $channel [join [dict get $sources $net] \n]
  close $channel
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  with_output_to_variable text [list analyze_power_grid -net $net -vsrc $file \
    -voltage_file $build/reports/final_ir_$net.csv]
  puts $summary $text
}
close $summary
