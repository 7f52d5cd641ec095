include = "signoff/sru.limits.toml"
design = "signoff/designs/sru_r17.json"
patience = 4

[files]
synth = "build/eco17/sru/synth/sru.v"
def = "build/sru_r17/orfs/results/asap7/sru/base/6_final.def"
gds = "build/sru_r17/orfs/results/asap7/sru/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sru_1_4/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sru_1_4/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Views of the tile's ECO, one Liberty view per corner, and the LEF that the
# top is laid out with
[[macro]]
name = "sru_tile"
lef = "build/eco/sru_tile/views/sru_tile.lef"
lib = { SS = "build/eco/sru_tile/views/sru_tile_SS.lib", TT = "build/eco/sru_tile/views/sru_tile_TT.lib", FF = "build/eco/sru_tile/views/sru_tile_FF.lib" }
gds = "build/eco/sru_tile/views/sru_tile.gds"
report = "build/signoff/sru_tile_eco/report.json"

[[inserted]]
hold = { scan_en = 0, "sru_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# The functional SDC gives the scan ports half a period of their chain's
# clock, so that no chain end is left untimed in this mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.request", "u_control.u_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.request_address", "u_control.u_apb.request_write", "u_control.u_apb.request_wdata"]
reason = "held by the APB side from before the request rises until the acknowledge is seen; captured behind a gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge.response_rdata", "u_control.u_bridge.response_error"]
reason = "held by the core side from before the acknowledge rises until the request falls; taken behind a gate that the synchronized acknowledge opens"

# Release 1.7: a metal-only ECO on release 1.5's routed top. Every cell,
# fill included, stays where it is with its master, and so do the ports,
# pins and clock tree; one spare cell and the nets it joins are rewired.
[frozen]
start = "build/sru_r15/orfs/results/asap7/sru/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "a change after tape-out is made in the metal layers alone, on release 1.5's base layers"

# Cells and margins that releases 1.1 and 1.2 kept
[[goal]]
figure = "placed_cells"
max = 23000

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005
