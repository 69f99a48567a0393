# Top layout settings of release 1.3, where they differ from release 1.1

# Spare clusters and channel groups after global placement
set spare_cells_script [file dirname [file normalize [info script]]]/place_spares.tcl

# Input port buffers get a drive of at least one unit for each 2.5 fF of wire.
set port_buffer_load_per_drive 2.5

# Global routing keeps a tenth of M6 and M7 back instead of a quarter. The
# reserve is for the detailed router's access to pins, and those layers have
# pins only at the west and east die edges (the inner columns' operand ports).
# With a quarter kept back the first layout's route left 2,136 tracks over on
# 2,130 gcell edges, most with 7 wires on 6 tracks of capacity but within their
# 8 or 9 real tracks. With a tenth the same database routed with no overflow.
set grt_upper_adjustment 0.10

# The ECO takes out every hold buffer on the operand inputs and repairs hold on
# extracted wires against the floors below, also where nothing misses. Without
# it, the hold cells that the earlier stages set on estimated wires stay: in
# boucle_mme_spares_layout_8 op_data[216] kept four, 64.6 ps of hold at FF
# against a floor of 20.7 ps, and setup at SS was 0.8 ps there.
set eco_operand_hold_rebuild 1
set eco_repair_always 1

# The buffer that drives the wire to the tile pin stays. In
# boucle_mme_spares_layout_10 the repairs after placement had taken out 182 of
# the 2,119 input port buffers, op_valid[6]'s among them, and sized a hold cell
# up in its place; the ECO then left the port driving the wire directly.
set eco_keep_port_driver 1

# Fabric clock offsets
# Release 1.1's integration note publishes by stream how far the fabric's clock
# may stand from the mean (at FF, with no delay of the fabric's own), and those
# figures are this release's floor. Input floors give how early the fabric may
# clock, output floors how late. Each stream's hold is repaired to its floor
# and 5 ps more, inputs 3 ps more again: the offsets are measured as the views
# measure them, on constraints without the ports' driving cells, where an
# input buffer switches sooner than behind its driver (4.6 ps at op_valid[0]
# in boucle_mme_spares_layout_3). The operand inputs get another 4 ps for the
# ECO's rebuilt hold cells, whose wires the repair estimates (op_valid[13]
# ended 3.3 ps under its target in boucle_mme_spares_layout_9). The operand
# valid bits could not carry the delay at the top, and the tile holds it on
# their short branches instead.
set stream_hold_floors {
  input {op_data[*] op_valid[*]} 32.7
  output {op_ready[*]} 90.8
  input {cmd_data[*] cmd_valid} 29.4
  output cmd_ready 76.9
  input res_ready 28.8
  output {res_data[*] res_valid res_block[*] res_row[*] res_job[*] res_last} 33.3
  input {rst_n scan_in[*]} 41.9
  output {busy cmd_error scan_out[*]} 50.5
}
