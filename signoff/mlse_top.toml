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
# The tile's sign-off run of the same period.
report = "build/signoff/mlse_tile/report.json"

[power]
# Each tile counts at its full-load power from the tile's workload run (27.38 mW
# on release 1.3), rounded up to the whole mW, in place of its own run's 19.36 mW.
macro_mw.mlse_tile = 28.0

# Bumps stand 48 um apart in x and 45 um in y for each rail, in rows at
# y = 18.7 + 45k um, VDD on the M9 straps at x = 11 + 48k and VSS at x = 40 + 48k.
# Each 16 um pad feeds its strap at five points over 10 um.
sources.VDD = [
  ["M9", 11.0, 13.7], ["M9", 11.0, 16.2], ["M9", 11.0, 18.7], ["M9", 11.0, 21.2], ["M9", 11.0, 23.7],
  ["M9", 59.0, 13.7], ["M9", 59.0, 16.2], ["M9", 59.0, 18.7], ["M9", 59.0, 21.2], ["M9", 59.0, 23.7],
  ["M9", 107.0, 13.7], ["M9", 107.0, 16.2], ["M9", 107.0, 18.7], ["M9", 107.0, 21.2], ["M9", 107.0, 23.7],
  ["M9", 155.0, 13.7], ["M9", 155.0, 16.2], ["M9", 155.0, 18.7], ["M9", 155.0, 21.2], ["M9", 155.0, 23.7],
  ["M9", 203.0, 13.7], ["M9", 203.0, 16.2], ["M9", 203.0, 18.7], ["M9", 203.0, 21.2], ["M9", 203.0, 23.7],
  ["M9", 251.0, 13.7], ["M9", 251.0, 16.2], ["M9", 251.0, 18.7], ["M9", 251.0, 21.2], ["M9", 251.0, 23.7],
  ["M9", 299.0, 13.7], ["M9", 299.0, 16.2], ["M9", 299.0, 18.7], ["M9", 299.0, 21.2], ["M9", 299.0, 23.7],
  ["M9", 347.0, 13.7], ["M9", 347.0, 16.2], ["M9", 347.0, 18.7], ["M9", 347.0, 21.2], ["M9", 347.0, 23.7],
  ["M9", 395.0, 13.7], ["M9", 395.0, 16.2], ["M9", 395.0, 18.7], ["M9", 395.0, 21.2], ["M9", 395.0, 23.7],
  ["M9", 11.0, 58.7], ["M9", 11.0, 61.2], ["M9", 11.0, 63.7], ["M9", 11.0, 66.2], ["M9", 11.0, 68.7],
  ["M9", 59.0, 58.7], ["M9", 59.0, 61.2], ["M9", 59.0, 63.7], ["M9", 59.0, 66.2], ["M9", 59.0, 68.7],
  ["M9", 107.0, 58.7], ["M9", 107.0, 61.2], ["M9", 107.0, 63.7], ["M9", 107.0, 66.2], ["M9", 107.0, 68.7],
  ["M9", 155.0, 58.7], ["M9", 155.0, 61.2], ["M9", 155.0, 63.7], ["M9", 155.0, 66.2], ["M9", 155.0, 68.7],
  ["M9", 203.0, 58.7], ["M9", 203.0, 61.2], ["M9", 203.0, 63.7], ["M9", 203.0, 66.2], ["M9", 203.0, 68.7],
  ["M9", 251.0, 58.7], ["M9", 251.0, 61.2], ["M9", 251.0, 63.7], ["M9", 251.0, 66.2], ["M9", 251.0, 68.7],
  ["M9", 299.0, 58.7], ["M9", 299.0, 61.2], ["M9", 299.0, 63.7], ["M9", 299.0, 66.2], ["M9", 299.0, 68.7],
  ["M9", 347.0, 58.7], ["M9", 347.0, 61.2], ["M9", 347.0, 63.7], ["M9", 347.0, 66.2], ["M9", 347.0, 68.7],
  ["M9", 395.0, 58.7], ["M9", 395.0, 61.2], ["M9", 395.0, 63.7], ["M9", 395.0, 66.2], ["M9", 395.0, 68.7],
  ["M9", 11.0, 103.7], ["M9", 11.0, 106.2], ["M9", 11.0, 108.7], ["M9", 11.0, 111.2], ["M9", 11.0, 113.7],
  ["M9", 59.0, 103.7], ["M9", 59.0, 106.2], ["M9", 59.0, 108.7], ["M9", 59.0, 111.2], ["M9", 59.0, 113.7],
  ["M9", 107.0, 103.7], ["M9", 107.0, 106.2], ["M9", 107.0, 108.7], ["M9", 107.0, 111.2], ["M9", 107.0, 113.7],
  ["M9", 155.0, 103.7], ["M9", 155.0, 106.2], ["M9", 155.0, 108.7], ["M9", 155.0, 111.2], ["M9", 155.0, 113.7],
  ["M9", 203.0, 103.7], ["M9", 203.0, 106.2], ["M9", 203.0, 108.7], ["M9", 203.0, 111.2], ["M9", 203.0, 113.7],
  ["M9", 251.0, 103.7], ["M9", 251.0, 106.2], ["M9", 251.0, 108.7], ["M9", 251.0, 111.2], ["M9", 251.0, 113.7],
  ["M9", 299.0, 103.7], ["M9", 299.0, 106.2], ["M9", 299.0, 108.7], ["M9", 299.0, 111.2], ["M9", 299.0, 113.7],
  ["M9", 347.0, 103.7], ["M9", 347.0, 106.2], ["M9", 347.0, 108.7], ["M9", 347.0, 111.2], ["M9", 347.0, 113.7],
  ["M9", 395.0, 103.7], ["M9", 395.0, 106.2], ["M9", 395.0, 108.7], ["M9", 395.0, 111.2], ["M9", 395.0, 113.7],
  ["M9", 11.0, 148.7], ["M9", 11.0, 151.2], ["M9", 11.0, 153.7], ["M9", 11.0, 156.2], ["M9", 11.0, 158.7],
  ["M9", 59.0, 148.7], ["M9", 59.0, 151.2], ["M9", 59.0, 153.7], ["M9", 59.0, 156.2], ["M9", 59.0, 158.7],
  ["M9", 107.0, 148.7], ["M9", 107.0, 151.2], ["M9", 107.0, 153.7], ["M9", 107.0, 156.2], ["M9", 107.0, 158.7],
  ["M9", 155.0, 148.7], ["M9", 155.0, 151.2], ["M9", 155.0, 153.7], ["M9", 155.0, 156.2], ["M9", 155.0, 158.7],
  ["M9", 203.0, 148.7], ["M9", 203.0, 151.2], ["M9", 203.0, 153.7], ["M9", 203.0, 156.2], ["M9", 203.0, 158.7],
  ["M9", 251.0, 148.7], ["M9", 251.0, 151.2], ["M9", 251.0, 153.7], ["M9", 251.0, 156.2], ["M9", 251.0, 158.7],
  ["M9", 299.0, 148.7], ["M9", 299.0, 151.2], ["M9", 299.0, 153.7], ["M9", 299.0, 156.2], ["M9", 299.0, 158.7],
  ["M9", 347.0, 148.7], ["M9", 347.0, 151.2], ["M9", 347.0, 153.7], ["M9", 347.0, 156.2], ["M9", 347.0, 158.7],
  ["M9", 395.0, 148.7], ["M9", 395.0, 151.2], ["M9", 395.0, 153.7], ["M9", 395.0, 156.2], ["M9", 395.0, 158.7],
  ["M9", 11.0, 193.7], ["M9", 11.0, 196.2], ["M9", 11.0, 198.7], ["M9", 11.0, 201.2], ["M9", 11.0, 203.7],
  ["M9", 59.0, 193.7], ["M9", 59.0, 196.2], ["M9", 59.0, 198.7], ["M9", 59.0, 201.2], ["M9", 59.0, 203.7],
  ["M9", 107.0, 193.7], ["M9", 107.0, 196.2], ["M9", 107.0, 198.7], ["M9", 107.0, 201.2], ["M9", 107.0, 203.7],
  ["M9", 155.0, 193.7], ["M9", 155.0, 196.2], ["M9", 155.0, 198.7], ["M9", 155.0, 201.2], ["M9", 155.0, 203.7],
  ["M9", 203.0, 193.7], ["M9", 203.0, 196.2], ["M9", 203.0, 198.7], ["M9", 203.0, 201.2], ["M9", 203.0, 203.7],
  ["M9", 251.0, 193.7], ["M9", 251.0, 196.2], ["M9", 251.0, 198.7], ["M9", 251.0, 201.2], ["M9", 251.0, 203.7],
  ["M9", 299.0, 193.7], ["M9", 299.0, 196.2], ["M9", 299.0, 198.7], ["M9", 299.0, 201.2], ["M9", 299.0, 203.7],
  ["M9", 347.0, 193.7], ["M9", 347.0, 196.2], ["M9", 347.0, 198.7], ["M9", 347.0, 201.2], ["M9", 347.0, 203.7],
  ["M9", 395.0, 193.7], ["M9", 395.0, 196.2], ["M9", 395.0, 198.7], ["M9", 395.0, 201.2], ["M9", 395.0, 203.7],
]
sources.VSS = [
  ["M9", 40.0, 13.7], ["M9", 40.0, 16.2], ["M9", 40.0, 18.7], ["M9", 40.0, 21.2], ["M9", 40.0, 23.7],
  ["M9", 88.0, 13.7], ["M9", 88.0, 16.2], ["M9", 88.0, 18.7], ["M9", 88.0, 21.2], ["M9", 88.0, 23.7],
  ["M9", 136.0, 13.7], ["M9", 136.0, 16.2], ["M9", 136.0, 18.7], ["M9", 136.0, 21.2], ["M9", 136.0, 23.7],
  ["M9", 184.0, 13.7], ["M9", 184.0, 16.2], ["M9", 184.0, 18.7], ["M9", 184.0, 21.2], ["M9", 184.0, 23.7],
  ["M9", 232.0, 13.7], ["M9", 232.0, 16.2], ["M9", 232.0, 18.7], ["M9", 232.0, 21.2], ["M9", 232.0, 23.7],
  ["M9", 280.0, 13.7], ["M9", 280.0, 16.2], ["M9", 280.0, 18.7], ["M9", 280.0, 21.2], ["M9", 280.0, 23.7],
  ["M9", 328.0, 13.7], ["M9", 328.0, 16.2], ["M9", 328.0, 18.7], ["M9", 328.0, 21.2], ["M9", 328.0, 23.7],
  ["M9", 376.0, 13.7], ["M9", 376.0, 16.2], ["M9", 376.0, 18.7], ["M9", 376.0, 21.2], ["M9", 376.0, 23.7],
  ["M9", 424.0, 13.7], ["M9", 424.0, 16.2], ["M9", 424.0, 18.7], ["M9", 424.0, 21.2], ["M9", 424.0, 23.7],
  ["M9", 40.0, 58.7], ["M9", 40.0, 61.2], ["M9", 40.0, 63.7], ["M9", 40.0, 66.2], ["M9", 40.0, 68.7],
  ["M9", 88.0, 58.7], ["M9", 88.0, 61.2], ["M9", 88.0, 63.7], ["M9", 88.0, 66.2], ["M9", 88.0, 68.7],
  ["M9", 136.0, 58.7], ["M9", 136.0, 61.2], ["M9", 136.0, 63.7], ["M9", 136.0, 66.2], ["M9", 136.0, 68.7],
  ["M9", 184.0, 58.7], ["M9", 184.0, 61.2], ["M9", 184.0, 63.7], ["M9", 184.0, 66.2], ["M9", 184.0, 68.7],
  ["M9", 232.0, 58.7], ["M9", 232.0, 61.2], ["M9", 232.0, 63.7], ["M9", 232.0, 66.2], ["M9", 232.0, 68.7],
  ["M9", 280.0, 58.7], ["M9", 280.0, 61.2], ["M9", 280.0, 63.7], ["M9", 280.0, 66.2], ["M9", 280.0, 68.7],
  ["M9", 328.0, 58.7], ["M9", 328.0, 61.2], ["M9", 328.0, 63.7], ["M9", 328.0, 66.2], ["M9", 328.0, 68.7],
  ["M9", 376.0, 58.7], ["M9", 376.0, 61.2], ["M9", 376.0, 63.7], ["M9", 376.0, 66.2], ["M9", 376.0, 68.7],
  ["M9", 424.0, 58.7], ["M9", 424.0, 61.2], ["M9", 424.0, 63.7], ["M9", 424.0, 66.2], ["M9", 424.0, 68.7],
  ["M9", 40.0, 103.7], ["M9", 40.0, 106.2], ["M9", 40.0, 108.7], ["M9", 40.0, 111.2], ["M9", 40.0, 113.7],
  ["M9", 88.0, 103.7], ["M9", 88.0, 106.2], ["M9", 88.0, 108.7], ["M9", 88.0, 111.2], ["M9", 88.0, 113.7],
  ["M9", 136.0, 103.7], ["M9", 136.0, 106.2], ["M9", 136.0, 108.7], ["M9", 136.0, 111.2], ["M9", 136.0, 113.7],
  ["M9", 184.0, 103.7], ["M9", 184.0, 106.2], ["M9", 184.0, 108.7], ["M9", 184.0, 111.2], ["M9", 184.0, 113.7],
  ["M9", 232.0, 103.7], ["M9", 232.0, 106.2], ["M9", 232.0, 108.7], ["M9", 232.0, 111.2], ["M9", 232.0, 113.7],
  ["M9", 280.0, 103.7], ["M9", 280.0, 106.2], ["M9", 280.0, 108.7], ["M9", 280.0, 111.2], ["M9", 280.0, 113.7],
  ["M9", 328.0, 103.7], ["M9", 328.0, 106.2], ["M9", 328.0, 108.7], ["M9", 328.0, 111.2], ["M9", 328.0, 113.7],
  ["M9", 376.0, 103.7], ["M9", 376.0, 106.2], ["M9", 376.0, 108.7], ["M9", 376.0, 111.2], ["M9", 376.0, 113.7],
  ["M9", 424.0, 103.7], ["M9", 424.0, 106.2], ["M9", 424.0, 108.7], ["M9", 424.0, 111.2], ["M9", 424.0, 113.7],
  ["M9", 40.0, 148.7], ["M9", 40.0, 151.2], ["M9", 40.0, 153.7], ["M9", 40.0, 156.2], ["M9", 40.0, 158.7],
  ["M9", 88.0, 148.7], ["M9", 88.0, 151.2], ["M9", 88.0, 153.7], ["M9", 88.0, 156.2], ["M9", 88.0, 158.7],
  ["M9", 136.0, 148.7], ["M9", 136.0, 151.2], ["M9", 136.0, 153.7], ["M9", 136.0, 156.2], ["M9", 136.0, 158.7],
  ["M9", 184.0, 148.7], ["M9", 184.0, 151.2], ["M9", 184.0, 153.7], ["M9", 184.0, 156.2], ["M9", 184.0, 158.7],
  ["M9", 232.0, 148.7], ["M9", 232.0, 151.2], ["M9", 232.0, 153.7], ["M9", 232.0, 156.2], ["M9", 232.0, 158.7],
  ["M9", 280.0, 148.7], ["M9", 280.0, 151.2], ["M9", 280.0, 153.7], ["M9", 280.0, 156.2], ["M9", 280.0, 158.7],
  ["M9", 328.0, 148.7], ["M9", 328.0, 151.2], ["M9", 328.0, 153.7], ["M9", 328.0, 156.2], ["M9", 328.0, 158.7],
  ["M9", 376.0, 148.7], ["M9", 376.0, 151.2], ["M9", 376.0, 153.7], ["M9", 376.0, 156.2], ["M9", 376.0, 158.7],
  ["M9", 424.0, 148.7], ["M9", 424.0, 151.2], ["M9", 424.0, 153.7], ["M9", 424.0, 156.2], ["M9", 424.0, 158.7],
  ["M9", 40.0, 193.7], ["M9", 40.0, 196.2], ["M9", 40.0, 198.7], ["M9", 40.0, 201.2], ["M9", 40.0, 203.7],
  ["M9", 88.0, 193.7], ["M9", 88.0, 196.2], ["M9", 88.0, 198.7], ["M9", 88.0, 201.2], ["M9", 88.0, 203.7],
  ["M9", 136.0, 193.7], ["M9", 136.0, 196.2], ["M9", 136.0, 198.7], ["M9", 136.0, 201.2], ["M9", 136.0, 203.7],
  ["M9", 184.0, 193.7], ["M9", 184.0, 196.2], ["M9", 184.0, 198.7], ["M9", 184.0, 201.2], ["M9", 184.0, 203.7],
  ["M9", 232.0, 193.7], ["M9", 232.0, 196.2], ["M9", 232.0, 198.7], ["M9", 232.0, 201.2], ["M9", 232.0, 203.7],
  ["M9", 280.0, 193.7], ["M9", 280.0, 196.2], ["M9", 280.0, 198.7], ["M9", 280.0, 201.2], ["M9", 280.0, 203.7],
  ["M9", 328.0, 193.7], ["M9", 328.0, 196.2], ["M9", 328.0, 198.7], ["M9", 328.0, 201.2], ["M9", 328.0, 203.7],
  ["M9", 376.0, 193.7], ["M9", 376.0, 196.2], ["M9", 376.0, 198.7], ["M9", 376.0, 201.2], ["M9", 376.0, 203.7],
  ["M9", 424.0, 193.7], ["M9", 424.0, 196.2], ["M9", 424.0, 198.7], ["M9", 424.0, 201.2], ["M9", 424.0, 203.7],
]

# Clock, reset and scan enable inputs carry no data budget; they take the same driver and load.
[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn", "scan_en"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports in the functional mode carry no traffic; they get the top's own budget
# of 30% of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.204]
output_ns = [0.0, 0.204]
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

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every transfer type with htrans[1] high is served alike, and no register or table entry is wider than 20 bits"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta"]
reason = "the core reset pin is asynchronous and enters only through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_reset_sync.meta"]
reason = "the AHB reset pin is asynchronous and enters only through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_q", "u_control.acknowledge_q", "core_in_reset"]
reason = "the four-phase request and acknowledge of the AHB handshake and the core-in-reset flag each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bundle_write", "u_ahb.bundle_wdata", "u_ahb.bundle_addr"]
reason = "the access's address, data and direction are held while the request is high, and the core loads them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_control.reply_q"]
reason = "the read reply is held while the acknowledge is high, and the AHB side loads it only after the synchronized acknowledge rises"
