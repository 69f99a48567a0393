# Release 1.6: the 1.25 GHz grade with the drain buffer mend, on the
# specification's own limits for the grade
include = ["signoff/boucle_mme_1250.limits.toml", "signoff/boucle_mme_1250_drain.sources.toml"]
design = "eco/drain/design_1250.json"
patience = 4

[files]
synth = "build/boucle_mme_1250_drain/synth.v"
def = "build/boucle_mme_1250_drain/final.def"
gds = "build/boucle_mme_1250_drain/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/boucle_mme_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boucle_mme_1250.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/drain_1250/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "mme_tile"
lef = "build/mme_tile_1250_drain/views/mme_tile.lef"
gds = "build/mme_tile_1250_drain/final.gds"
lib = { slow = "build/mme_tile_1250_drain/views/mme_tile_ss.lib", typical = "build/mme_tile_1250_drain/views/mme_tile_tt.lib", fast = "build/mme_tile_1250_drain/views/mme_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# The mended grade's tile came out one row wider than release 1.2's at 58%
# (74.79 um), so the die grows by 1.08 um each way and the power grid script
# writes the bumps of that die
[[rebuilt]]
committed = "signoff/boucle_mme_1250_drain.sources.toml"
built = "build/boucle_mme_1250_drain/power_sources.toml"

[[allow]]
what = "unread_input"
names = ["cmd_data[30]", "cmd_data[31]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "reserved bits of the command packet, which the decoder ignores by the specification's packet format"
