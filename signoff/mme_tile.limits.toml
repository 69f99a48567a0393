# Compute tile: one of the sixteen hardened copies.
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the square die that 58% utilization gives the frozen
# netlist (74.52 um), with room for one more placement row on each side.
[[goal]]
figure = "die_area_um2"
max = 5600.0
