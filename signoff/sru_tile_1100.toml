include = "signoff/sru_tile_1100.limits.toml"
design = "signoff/designs/sru_tile_1100.json"

[files]
synth = "build/sru_tile_1100/synth/sru_tile.v"
def = "build/sru_tile_1100/results/asap7/sru_tile/final/6_final.def"
gds = "build/sru_tile_1100/results/asap7/sru_tile/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sru_tile_1100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sru_tile_1100/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# The tile's share of the cycle is 35%, as at 1.0 GHz: the top keeps 591 ps
# on each side.
[[timing.port]]
name = ["bc_*", "rst_n", "res_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.591]
output_ns = [0.0, 0.591]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The tile is tested where it stands, by the top's bench, whose SRAMs need
# their models here too
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The margins of every release since 1.1
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
