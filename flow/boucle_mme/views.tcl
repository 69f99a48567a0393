# Top timing view at one corner, from the final database and its parasitics

set flow_dir [file dirname [file normalize [info script]]]
set view_corner $::env(VIEWS_CORNER)
set ::env(TOP_CORNERS) [dict get {ss slow tt typical ff fast} $view_corner]
source $flow_dir/setup.tcl

# One corner is loaded a session, because with several loaded the fast view takes
# the slow clock-to-output. The SDC has no driving cells, whose delay the model
# would add to every arc.
open_layout $::env(VIEWS_INPUT)/final.odb
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_INPUT)/final.spef
read_constraints_on_tree

set view_name [expr {[info exists ::env(VIEWS_TOP_NAME)] ? $::env(VIEWS_TOP_NAME) : "boucle_mme"}]
write_timing_model -library_name ${view_name}_$view_corner $::env(VIEWS_OUT)/${view_name}_$view_corner.lib
