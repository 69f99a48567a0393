include = ["signoff/boucle_mme.limits.toml", "signoff/boucle_mme.sources.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/boucle_mme_eco/synth.v"
def = "build/boucle_mme_eco/final.def"
gds = "build/boucle_mme_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/boucle_mme.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boucle_mme.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "mme_tile"
lef = "build/mme_tile/views/mme_tile.lef"
gds = "build/mme_tile/final.gds"
lib = { slow = "build/mme_tile/views/mme_tile_ss.lib", typical = "build/mme_tile/views/mme_tile_tt.lib", fast = "build/mme_tile/views/mme_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement, in the released top that the ECO starts from"

# The ECO leaves the power grid and its bumps as released
[[rebuilt]]
committed = "signoff/boucle_mme.sources.toml"
built = "build/boucle_mme/power_sources.toml"

[[allow]]
what = "unread_input"
names = ["cmd_data[30]", "cmd_data[31]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "reserved bits of the command packet, which the decoder ignores by the specification's packet format"

# Everything but the patched cone stands as released
[frozen]
start = "build/boucle_mme/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_45618_"]
reason = "release 1.1 is a functional ECO on the released routed top; _45618_ drove cmd_error's next state in release 1.0, and the patched cone drives it now, so it is removed"

# Size of the change, derived in the specification (section Release 1.1)
[[goal]]
figure = "cells_added"
max = 26

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 199
