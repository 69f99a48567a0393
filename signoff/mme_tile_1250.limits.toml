# Compute tile, 1.25 GHz grade: one of the sixteen hardened copies.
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
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The outline follows the grade's own synthesis at 58% utilization. The grade
# may grow by about 5.5% of release 1.1's tile (74.52 um), to 76.55 um square.
[[goal]]
figure = "die_area_um2"
max = 5860.0
