# sru_tile in the flow, run from the project's Makefile, which gives WORK_HOME
TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME = sru_tile
export DESIGN_NICKNAME = sru_tile
export PLATFORM = asap7

# Synthesis, which the Makefile runs before the flow
export SDC_FILE = $(PROJECT)/constraints/sru_tile/flow.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/sru_tile.v

# Libraries: every Vt, timed at the slow corner. RVT comes first, so the
# taps, ties and fill are RVT cells.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Floorplan
# The outline was frozen with the RTL: the scan netlist at 60% utilization,
# as derived in the specification (Floorplan, Sizes). It is no longer
# recomputed from the netlist, so a new synthesis or an ECO cannot move it.
export DIE_AREA = 0 0 33.102 70.740
export CORE_AREA = 0 0 33.102 70.740
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/pdn_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(TILE_FLOW)/fastroute.tcl

# Pins on the north and south edges, on M5 alone: the top mirrors one copy
# (MY), and only a single vertical layer keeps both copies' pins on track
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/port_buffers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.70
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/check_layout.tcl

# Corners: setup at the slow one, hold repaired at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/layer_rc.tcl
# The repairs keep the 20 ps of setup that the release asks at sign-off, and
# a little more, since the flow's timer now reads as the sign-off does.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 10

# Clock tree
# Repair waits for the tree, because the port delays count from the
# registers' mean clock arrival, which exists only once the tree is built.
export CTS_ARGS = -max_skew 20 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts_repair.tcl
export TILE_LAYOUT_SDC = $(PROJECT)/constraints/sru_tile/flow.sdc
