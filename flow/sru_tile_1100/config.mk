# sru_tile at 1.1 GHz: the 1.0 GHz tile's floorplan and hooks, with the
# grade's synthesis and constraints
include $(dir $(lastword $(MAKEFILE_LIST)))../sru_tile/config.mk

export SDC_FILE = $(PROJECT)/constraints/sru_tile_1100/flow.sdc
export TILE_LAYOUT_SDC = $(PROJECT)/constraints/sru_tile_1100/flow.sdc

# Repair margins
export SETUP_SLACK_MARGIN ?= 25
export HOLD_SLACK_MARGIN ?= 10

# Clock tree
export POST_CTS_TCL = $(PROJECT)/flow/sru_tile_1100/cts_repair.tcl
export SRU_TILE_REPAIR_OPTIONS = $(PROJECT)/tools/tile_repair_options.tcl
