kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x256 = 1.5

[timing]
max_delay_ns = 0.625

[[timing.clock]]
name = "clk"
modes = ["func"]
# 1.60 GHz speed grade of the same layout
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_decided_per_kcycle"
min = 6400

# Outline at RTL freeze: 434.646 x 217.350 um, 2:1, 62% utilization of the free area.
[[goal]]
figure = "die_area_um2"
max = 94471
