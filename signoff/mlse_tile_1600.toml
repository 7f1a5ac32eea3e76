# The 1.60 GHz grade of the same layout: the core clock at 625 ps.
include = "signoff/mlse_tile_1600.limits.toml"
design = "designs/mlse_tile.json"

# The power configurations of the grade set the run and its window.
[vars]
power_run = "test=workload,seed=1"

[files]
synth = "build/mlse_tile/synth.v"
def = "build/mlse_tile/final.def"
gds = "build/mlse_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.sdc"]
vars = { CORE_PERIOD = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.sdc"]
vars = { CORE_PERIOD = "625" }

# Port budgets derived from the top floorplan in the plan (Tile port budgets):
# 60% of the 625 ps period for the top's side.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched in the layout after the floorplan"

# The bench runs clk at design.json's 680 ps unless a plusarg sets the period.
[power]
workload = "$power_run +period_ns=0.625"

[[extra_bench]]
top = "mlse_tile_tb"
files = ["tb/mlse_tb_pkg.sv", "tb/mlse_tile_tb.sv"]
plusargs = ["+test=full +set=0 +seed=1", "+test=sparse +set=1 +seed=2", "+test=sparse +set=3 +seed=3", "+test=sparse +set=2 +seed=4"]
