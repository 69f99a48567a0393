# Engine top, 1.25 GHz grade: command decode, split, partial buffer and fixup, with the tiles as hardened blocks.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 8 mW at 1.12 GHz, scaled to 1.25 GHz and rounded up
macro_mw.fakeram_256x128 = 9.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The fabric's clock-to-output and wires do not shrink with the period, so the
# stream budgets stay in picoseconds; other ports get half the period.
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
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

[[goal]]
figure = "bench_macs_per_cycle"
min = 512.0

# 4 x 4 tiles of at most 76.55 um, channels under 12 um, the 12 um ring and the
# SRAM strip on the south (at most 365.8 x 457.7 um).
[[goal]]
figure = "die_area_um2"
max = 167500.0
