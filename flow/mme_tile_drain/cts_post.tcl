# Release 1.3's repair behind the clock tree, then the scan outputs

source [file dirname [file normalize [info script]]]/../mme_tile_spares/cts_post.tcl

# Scan outputs
# At the top a north-row tile's scan_out reaches the south edge through about
# 180 ps of ring wiring ahead of the top's 445 ps budget, while the tile's own
# half period leaves the last chain flop unsized (boucle_mme_drain layout 1:
# 141.6 ps from clock to QN behind a BUFx2, scan_out[0] -6.7 ps at the top).
# While this repair runs the scan outputs get the 1.25 GHz grade's 650 ps
# outside.
set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
repair_timing_helper
source $::env(TILE_CONSTRAINTS)
detailed_placement
check_placement -verbose
