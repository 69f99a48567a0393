# Compute tile constraints, 1.25 GHz grade (ps, fF)

# Mode
# SIGNOFF_MODE selects the mode at sign-off, and the flow may preset tile_mode instead.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set tile_mode $::env(SIGNOFF_MODE)
} elseif {![info exists tile_mode]} {
  set tile_mode func
}
set tile_period [dict get {func 800 shift 10000} $tile_mode]

# Clock
create_clock -name clk -period $tile_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable
# The layout flow reads this file without SIGNOFF_MODE and leaves the scan
# enable free, so that shift paths get hold repair at the functional period.
if {$tile_mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode holds the scan enable low, so only capture paths are timed here.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set tile_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $tile_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets
# The operand stream is registered only inside the tile, so its outside share is
# the top's 400 ps plus up to 100 ps of top wiring. The other ports meet
# registers in the south strip, and the outside takes half a period. Shift gives
# 3 ns to every port.
if {$tile_mode eq "func"} {
  set port_budget [expr {$tile_period / 2.0}]
  set operand_budget 500
} else {
  set port_budget 3000
  set operand_budget 3000
}

# Operand stream
set_input_delay {*}$outside -max $operand_budget [get_ports {op_data[*] op_valid}]
set_input_delay {*}$outside -min 0 [get_ports {op_data[*] op_valid}]
set_output_delay {*}$outside -max $operand_budget [get_ports op_ready]
set_output_delay {*}$outside -min 0 [get_ports op_ready]

# Accumulator stream
set_input_delay {*}$outside -max $port_budget [get_ports acc_ready]
set_input_delay {*}$outside -min 0 [get_ports acc_ready]
set_output_delay {*}$outside -max $port_budget [get_ports {acc_data[*] acc_valid}]
set_output_delay {*}$outside -min 0 [get_ports {acc_data[*] acc_valid}]

# Job bus
set job_ports [get_ports {job_valid job_offset[*] job_count[*] job_groups[*] job_parity}]
set_input_delay {*}$outside -max $port_budget $job_ports
set_input_delay {*}$outside -min 0 $job_ports

# Reset
set_input_delay {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# The scan outputs leave from the north edge and return to the die's south edge
# through the ring, about 180 ps of top wiring at SS beside the top's 400 ps, so
# in func the outside takes 650 ps of them.
if {$tile_mode eq "func"} {
  set scan_out_budget 650
} else {
  set scan_out_budget $port_budget
}
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
