include = "signoff/sru_tile.limits.toml"
design = "signoff/designs/sru_tile.json"

[files]
synth = "build/sru_tile/synth/sru_tile.v"
def = "build/eco/sru_tile/results/asap7/sru_tile/eco/6_final.def"
gds = "build/eco/sru_tile/results/asap7/sru_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sru_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sru_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# The tile's share of the cycle is 35%: the top keeps 650 ps on each side.
[[timing.port]]
name = ["bc_*", "rst_n", "res_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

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

# Release 1.2: spare cell groups on release 1.1's routed tile. Nothing that
# was placed moves, and the ports, pins, outline and clock tree stay but for
# the spares.
[frozen]
start = "build/sru_tile/results/asap7/sru_tile/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare groups are new cells in free sites; each group's clock gate hangs on the nearest leaf of the tree and clocks the group's spare flops"

# Release 1.1's power on the same workload, and the margins that it keeps
[[goal]]
figure = "power_mw"
max = 1.757

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
