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
# values. Each rail is fed at its bumps: 16 um pads on the M9 straps. The views of
# the tiles and SRAMs carry no power, so each tile draws the power that its own
# sign-off recorded and each SRAM the specification's figure (8 mW, 9 mW in
# the 1.25 GHz grade). Activity is the tool's default, so the figure is an
# estimate beside the sign-off's.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
read_spef $build/final.spef
set tile_level [expr {[info exists ::env(TOP_TILE_LEVEL)] ? $::env(TOP_TILE_LEVEL) : "mme_tile"}]
set sram_power_mw [expr {[info exists ::env(TOP_SRAM_MW)] ? $::env(TOP_SRAM_MW) : 8}]
set tile_power_mw 0.0
set record [open $::env(TOP_SIGNOFF_RECORD)]
foreach line [split [read $record] \n] {
  lassign [split $line ,] level figure value
  if {$level eq $tile_level && $figure eq "power_mw"} {
    set tile_power_mw $value
  }
}
close $record
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mme_tile {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_mw * 1e-3}]
    }
    fakeram_256x128 {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power_mw * 1e-3}]
    }
  }
}

set supply 0.7
set bumps [open $build/bumps.csv]
gets $bumps
set sources {VDD {} VSS {}}
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] net x y size
  dict lappend sources $net "$x, $y, $size, [expr {$net eq "VDD" ? $supply : 0.0}]"
}
close $bumps
set summary [open $build/reports/final_ir.txt w]
puts $summary [format "tile power %.2f mW each, SRAMs %g mW each" $tile_power_mw $sram_power_mw]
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
