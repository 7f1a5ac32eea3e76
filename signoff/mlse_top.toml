include = "signoff/mlse_top.limits.toml"
design = "designs/mlse_top.json"

[files]
synth = "build/mlse_top/synth.v"
def = "build/mlse_top/final.def"
gds = "build/mlse_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/mlse_tile.lef"
gds = "build/mlse_tile/final.gds"
lib = { slow = "build/mlse_tile/mlse_tile_slow.lib", typical = "build/mlse_tile/mlse_tile_typical.lib", fast = "build/mlse_tile/mlse_tile_fast.lib" }

# Scan ports in the functional mode carry no traffic; they get the top's own budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops and the chains through the tiles are stitched in the layout"
