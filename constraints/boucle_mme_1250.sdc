# Engine top constraints, 1.25 GHz grade (ps, fF)

# Mode
# SIGNOFF_MODE selects the mode at sign-off, and the flow may preset top_mode instead.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} elseif {![info exists top_mode]} {
  set top_mode func
}
set top_period [dict get {func 800 shift 10000} $top_mode]

# Clock
create_clock -name clk -period $top_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable
if {$top_mode eq "func"} {
  # Functional mode holds the scan enable low, so only capture paths are timed here.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set top_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $top_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
# Each stream's ready signal gets its stream's figure. In shift every port has 3 ns.
if {$top_mode eq "func"} {
  set operand_budget 400
  set command_budget 360
  set result_budget 445
  set other_budget [expr {$top_period / 2.0}]
} else {
  set operand_budget 3000
  set command_budget 3000
  set result_budget 3000
  set other_budget 3000
}

# Operand streams
set_input_delay {*}$outside -max $operand_budget [get_ports {op_data[*] op_valid[*]}]
set_input_delay {*}$outside -min 0 [get_ports {op_data[*] op_valid[*]}]
set_output_delay {*}$outside -max $operand_budget [get_ports {op_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {op_ready[*]}]

# Command stream
set_input_delay {*}$outside -max $command_budget [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$outside -max $command_budget [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Result stream
set result_outputs [get_ports {res_data[*] res_valid res_block[*] res_row[*] res_job[*] res_last}]
set_input_delay {*}$outside -max $result_budget [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Status
set_output_delay {*}$outside -max $other_budget [get_ports {busy cmd_error}]
set_output_delay {*}$outside -min 0 [get_ports {busy cmd_error}]

# Reset
set_input_delay {*}$outside -max $other_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $other_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $other_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
