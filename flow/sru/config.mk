# sru top in the flow; the Makefile gives SRU_BUILD, the netlist and the SDC
SRU_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRU_ROOT := $(abspath $(SRU_FLOW)/../..)
SRU_BUILD ?= $(SRU_ROOT)/build/sru

export DESIGN_NAME = sru
export PLATFORM = asap7
export WORK_HOME = $(SRU_BUILD)/orfs

# Libraries: every Vt, timed at the slow corner, RVT first as in the tile
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Tile views, which the Makefile names. The placed tile's abstracts stand in
# when the flow is run by hand.
export SRU_TILE_LEF ?= $(SRU_BUILD)/abstract/sru_tile.lef
export SRU_TILE_LIB_SS ?= $(SRU_BUILD)/abstract/sru_tile_SS.lib
export SRU_TILE_LIB_FF ?= $(SRU_BUILD)/abstract/sru_tile_FF.lib
SRU_RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(SRU_TILE_LEF)
export ADDITIONAL_LIBS = $(SRU_RAM_LIBS) $(SRU_TILE_LIB_SS)
ifneq ($(SRU_TILE_GDS),)
export ADDITIONAL_GDS = $(SRU_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
else
export GDS_ALLOW_EMPTY = fakeram.*|sru_tile
endif

# Slow corner for setup and hold, fast corner for hold, SRAMs by their
# typical view at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRU_RAM_LIBS) $(SRU_TILE_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRU_RAM_LIBS) $(SRU_TILE_LIB_FF)

# Synthesis
export SYNTH_NETLIST_FILES = $(SRU_BUILD)/synth/sru.v
export SDC_FILE ?= $(SRU_ROOT)/constraints/sru/func.sdc

# Floorplan
# The outline was frozen with the RTL (specification, Floorplan, Sizes). The
# slots, macros and keep-out are placed in it from the tile's pinned size.
export DIE_AREA = 0 0 272.214 181.440
export CORE_AREA = 0 0 272.214 181.440
export SRU_OUTLINE_TCL = $(SRU_BUILD)/floorplan/outline.tcl
export POST_FLOORPLAN_TCL = $(SRU_FLOW)/keepout.tcl
export PRE_MACRO_PLACE_TCL = $(SRU_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SRU_FLOW)/macros.tcl
# Macros keep 1.08 um (four rows) of halo. The platform's 10 um would
# soft-block every channel and both strips.
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SRU_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SRU_ROOT)/flow/check_layout.tcl
export LAYER_PARASITICS_FILE = $(SRU_FLOW)/layer_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(SRU_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SRU_FLOW)/scan_stitch.tcl
# The platform's density of 0.60 stands. Only the mouths of the strip under
# the keep-out, where every wire between the two halves of the centre channel
# passes, are held at about half of it, by soft blockages with a density
# limit that live for global placement alone.
export PRE_GLOBAL_PLACE_TCL = $(SRU_FLOW)/strip_density.tcl
export POST_GLOBAL_PLACE_TCL = $(SRU_FLOW)/strip_density.tcl
# Timing-driven placement keeps the buffers of its own repair, 1,250 to 1,600
# cells here, and the repair after the tree does better without them: 0.09 mW
# less on the workload and 5 ps more setup at the end.
export GPL_TIMING_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(SRU_ROOT)/flow/check_layout.tcl

# Clock tree
# The trunk script builds the trees behind the clock gates itself and hands
# the taps to the flow's pass. Port budgets are set once the tree stands, so
# the flow's repair after the tree is left to our own hook. Times in ps.
export PRE_CTS_TCL = $(SRU_FLOW)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SRU_FLOW)/cts_repair.tcl
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# Routing
export FASTROUTE_TCL = $(SRU_FLOW)/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 200 -verbose
# The flow's repair on global routes buffered some 3,500 long nets at the
# mouths of the strip and overflowed it again, so it is left out. Our hook
# after global routing repairs slew and hold there instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SRU_FLOW)/slew_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(SRU_FLOW)/route_hold.tcl
