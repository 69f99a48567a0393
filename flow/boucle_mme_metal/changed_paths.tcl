# Paths that release 1.4's gates change, timed on a routed top and its own
# extraction, one corner a session: release 1.3's database for the figures
# before the fix and the fix's for those after

set flow_dir [file normalize [file dirname [info script]]/../boucle_mme]
source $flow_dir/setup.tcl

set database $::env(METAL_PATHS_DATABASE)
open_layout $database/final.odb
source $flow_dir/supplies.tcl
read_spef $database/final.spef
read_constraints_on_tree

set report [open $::env(METAL_PATHS_REPORT) w]
proc slack_line {report label args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "no path for $label"
  }
  puts $report [format "%-34s %8.1f" $label [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# The register whose hold term is gated, from the splitter's state through
# job_start, and from cmd_valid
slack_line $report "state to packet_valid, setup" -path_delay max \
  -from [get_pins {u_splitter.state[0]$_DFFE_PP_/CLK}] -to [get_pins {u_command_decoder.packet_valid$_DFFE_PP_/D}]
slack_line $report "cmd_valid to packet_valid, setup" -path_delay max \
  -from [get_ports cmd_valid] -to [get_pins {u_command_decoder.packet_valid$_DFFE_PP_/D}]
slack_line $report "cmd_valid, setup" -path_delay max -from [get_ports cmd_valid]

# Every register of the three units whose registers change
set changed [get_pins -of_objects [get_cells {u_command_decoder.* u_splitter.* u_converter_arbiter.*}] -filter "direction == input && name == D"]
slack_line $report "decoder, splitter, arbiter, setup" -path_delay max -to $changed
slack_line $report "decoder, splitter, arbiter, hold" -path_delay min -to $changed

# The flag, which now also drives the three gates
slack_line $report "cmd_error output, setup" -path_delay max -to [get_ports cmd_error]
slack_line $report "cmd_error output, hold" -path_delay min -to [get_ports cmd_error]
slack_line $report "whole top, setup" -path_delay max
slack_line $report "whole top, hold" -path_delay min
close $report
