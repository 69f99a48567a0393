# Release 1.4: release 1.3's routed top with the decoder fix wired from its
# spare cells, in metal and vias only, on the specification's own limits
include = ["signoff/boucle_mme.limits.toml", "signoff/boucle_mme.sources.toml"]
design = "eco/metal/design.json"
patience = 4

[files]
synth = "build/boucle_mme_metal/synth.v"
def = "build/boucle_mme_metal/final.def"
gds = "build/boucle_mme_metal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/boucle_mme.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boucle_mme.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_metal/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "mme_tile"
lef = "build/mme_tile_spares/views/mme_tile.lef"
gds = "build/mme_tile_spares/final.gds"
lib = { slow = "build/mme_tile_spares/views/mme_tile_ss.lib", typical = "build/mme_tile_spares/views/mme_tile_tt.lib", fast = "build/mme_tile_spares/views/mme_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement, in release 1.3's top that the fix starts from"

# The fix leaves release 1.3's power grid and bumps as they are
[[rebuilt]]
committed = "signoff/boucle_mme.sources.toml"
built = "build/boucle_mme_spares/power_sources.toml"

[[allow]]
what = "unread_input"
names = ["cmd_data[30]", "cmd_data[31]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "reserved bits of the command packet, which the decoder ignores by the specification's packet format"

# Metal-only: the spares are the same cells in the same places, so nothing
# below the first metal changes, and the power layers stay as released
[frozen]
start = "build/boucle_mme_spares/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V7", "M9", "V8"]
reason = "release 1.4 rewires spare cells of release 1.3's routed top in metal and vias only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets whose pins change: three gated nets, the three gate outputs, the net
# between the NAND2 and its inverter, the flag's QN net and the cluster's tie
# net (specification, section Release 1.4). The router moved no other net.
[[goal]]
figure = "nets_rerouted"
max = 9
