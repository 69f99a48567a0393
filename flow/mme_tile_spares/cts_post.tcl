# Timing repair behind the clock tree, then hold delay on the operand valid's short branches

source [file dirname [file normalize [info script]]]/../mme_tile/cts_post.tcl

# Operand valid
# At the top, op_valid meets this tile's setup arc (the sequencer's counters)
# and its hold arc (active, skid_full) through one wire, where a hold cell costs
# about twice its FF delay in SS setup, and the top's hold repair could not
# bring the fabric offset of every op_valid to its floor
# (boucle_mme_spares_layout_5). Hold delay on the tile's short branches raises
# the pin's hold margin and leaves the long branch as it is. While this repair
# runs, the input's budget is 40 ps later, which leaves the long branch (about
# 280 ps to the counters at SS, 44 ps of slack) no room, so no delay goes on the
# shared wire, and every path from op_valid keeps 30 ps of hold over the
# constraints' own margin.
set_input_delay {*}$outside -max 540 [get_ports op_valid]
set_input_delay {*}$outside -min -30 [get_ports op_valid]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(TILE_CONSTRAINTS)
detailed_placement
check_placement -verbose
