include = "signoff/mme_tile.limits.toml"
design = "designs/mme_tile.json"

[files]
synth = "build/mme_tile/synth.v"
def = "build/mme_tile/final.def"
gds = "build/mme_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mme_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mme_tile.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
