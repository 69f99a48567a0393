# Tile views for the top: Liberty of one corner a session, and the LEF

# One corner is loaded a session, because with several loaded every view takes the
# slow corner's clock-to-output and hides hold at the top.
foreach lib $::env(TILE_LIBS) {
  read_liberty $lib
}
read_db final.odb

# The SDC is read without its driving cells, which the timing model would add to every arc.
set tile_mode func
set ::clock_tree_built 1
read_sdc views/mme_tile_views.sdc
set_propagated_clock [all_clocks]
read_spef final.spef
set_clock_latency -source 0 [all_clocks]

set corner $::env(TILE_CORNER)
write_timing_model -library_name mme_tile_$corner views/mme_tile_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers views/mme_tile.lef
}
