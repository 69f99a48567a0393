include = "signoff/boucle_mme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/boucle_mme/synth.v"
def = "build/boucle_mme/final.def"
gds = "build/boucle_mme/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/boucle_mme.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boucle_mme.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "mme_tile"
lef = "build/mme_tile/views/mme_tile.lef"
gds = "build/mme_tile/final.gds"
lib = { slow = "build/mme_tile/views/mme_tile_ss.lib", typical = "build/mme_tile/views/mme_tile_tt.lib", fast = "build/mme_tile/views/mme_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"
