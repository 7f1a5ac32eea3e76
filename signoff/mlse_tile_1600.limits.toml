kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
# 1.60 GHz speed grade of the same layout
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: 72.198 x 105.570 um, 68% utilization at M = 3.
[[goal]]
figure = "die_area_um2"
max = 7622
