# Operand paths across the boundary, flat, at one corner: for every operand
# input, the tile register that ends its longest path (setup) or its shortest
# (hold), and the slack

set corner $::env(OPERAND_CORNER)
set_thread_count $::env(OPERAND_THREADS)

# Libraries of the corner
# The cell libraries come first, because the first Liberty read sets the units.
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

# Netlists and parasitics, each tile instance with the tile's parasitics
read_verilog $::env(OPERAND_TILE_NETLIST)
read_verilog $::env(OPERAND_TOP_NETLIST)
link_design boucle_mme
foreach tile [get_cells -filter "ref_name == mme_tile" *] {
  set path [string map {[ \\[ ] \\]} [get_full_name $tile]]
  read_spef -path $path $::env(OPERAND_TILE_SPEF)
}
read_spef $::env(OPERAND_TOP_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(OPERAND_SDC)
set_propagated_clock [all_clocks]

# One line a port: the corner's check, its slack and the register that ends the path
set check [expr {$corner eq "ss" ? "max" : "min"}]
set table [open $::env(OPERAND_TABLE) w]
foreach port [get_ports {op_data[*] op_valid[*]}] {
  set ends [find_timing_paths -from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "no $check path from [get_full_name $port]"
  }
  set end [lindex $ends 0]
  puts $table [format "%s\t%s\t%.1f\t%s" [get_full_name $port] $check [expr {[$end slack] * 1e12}] \
    [get_full_name [$end pin]]]
}
close $table
puts "complete"
