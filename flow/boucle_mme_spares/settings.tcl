# Top layout settings of release 1.3, where they differ from release 1.1

# Spare clusters and channel groups after global placement
set spare_cells_script [file dirname [file normalize [info script]]]/place_spares.tcl

# Input port buffers get a drive of at least one unit for each 2.5 fF of wire.
set port_buffer_load_per_drive 2.5

# Global routing keeps a tenth of M6 and M7 back instead of a quarter. Those
# layers carry no pin over the tiles, where with a quarter kept back the first
# layout's route left 2,145 tracks over on 2,126 gcell edges, each with 7 wires
# on 6 tracks of capacity but within its 8 real tracks. With a tenth the same
# database routed with no overflow.
set grt_upper_adjustment 0.10

# The ECO takes out every hold buffer on the operand inputs and repairs hold on
# extracted wires against the floors below, also where nothing misses. Without
# it, the hold cells that the earlier stages set on estimated wires stay: in
# boucle_mme_spares_layout_8 op_data[216] kept four, 64.6 ps of hold at FF
# against a floor of 20.7 ps, and setup at SS was 0.8 ps there.
set eco_operand_hold_rebuild 1
set eco_repair_always 1

# Fabric clock offsets
# Release 1.1's integration note publishes by stream how far the fabric's clock
# may stand from the mean (at FF, with no delay of the fabric's own), and those
# figures are this release's floor. Input floors give how early the fabric may
# clock, output floors how late. Each stream's hold is repaired to its floor
# and 5 ps more; inputs get 3 ps on top, because the offsets are measured as
# the views measure them, on constraints without the ports' driving cells,
# where an input buffer switches sooner than behind its driver (4.6 ps at
# op_valid[0] in boucle_mme_spares_layout_3). The first layout without floors
# left the operand inputs 13.1 ps early (op_valid[0]), op_ready 78.4 ps late,
# scan_in[8] 25.4 ps and busy 40.6 ps. The operand valid bits could not carry
# the delay at the top, and the tile now holds it on its short branches.
set stream_hold_floors {
  input {op_data[*] op_valid[*]} 28.7
  output {op_ready[*]} 90.8
  input {cmd_data[*] cmd_valid} 29.4
  output cmd_ready 76.9
  input res_ready 28.8
  output {res_data[*] res_valid res_block[*] res_row[*] res_job[*] res_last} 33.3
  input {rst_n scan_in[*]} 41.9
  output {busy cmd_error scan_out[*]} 50.5
}
