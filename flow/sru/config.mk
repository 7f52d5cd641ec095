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
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(SRU_BUILD)/abstract/sru_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(SRU_BUILD)/abstract/sru_tile_SS.lib
export GDS_ALLOW_EMPTY = fakeram.*|sru_tile

# Synthesis
export SYNTH_NETLIST_FILES = $(SRU_BUILD)/synth/sru.v
export SDC_FILE ?= $(SRU_ROOT)/constraints/sru/func.sdc

# Floorplan
include $(SRU_BUILD)/floorplan/outline.mk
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
export POST_DETAIL_PLACE_TCL = $(SRU_ROOT)/flow/check_layout.tcl
