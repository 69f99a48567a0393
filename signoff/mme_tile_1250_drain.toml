# Release 1.6: release 1.2's tile with the drain buffer mend, on the specification's own limits
include = "signoff/mme_tile_1250.limits.toml"
design = "eco/drain/tile_1250.json"

[files]
synth = "build/mme_tile_1250_drain/synth.v"
def = "build/mme_tile_1250_drain/final.def"
gds = "build/mme_tile_1250_drain/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mme_tile_1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mme_tile_1250.sdc"]

# Tile port budgets at 800 ps, from the specification's section Release 1.2
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["acc_data[60]", "acc_data[61]", "acc_data[62]", "acc_data[63]"]
reason = "bits 63 to 60 of the accumulator word are zero by the word's format"

# The tile's own bench reaches states that the top never drives, such as noise
# on the job bus between pulses and a drain stalled inside a short partial
[[extra_bench]]
top = "mme_tile_tb"
files = ["build/drain_1250/tb/boucle_mme_tb_pkg.sv", "build/drain_1250/tb/mme_tile_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=drain", "+test=stream", "+test=reset", "+test=port_hold", "+test=pause"]
