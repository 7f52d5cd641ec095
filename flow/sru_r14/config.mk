# sru top of release 1.4: release 1.3's layout, with the ports timed from
# the 1.4 SDC's figures at each corner after the tree
SRU_R14_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SRU_R14_FLOW)/../sru_r13/config.mk

# Clock tree
export PRE_CTS_TCL = $(SRU_R14_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(SRU_R14_FLOW)/cts_repair.tcl

# Routing
export POST_GLOBAL_ROUTE_TCL = $(SRU_R14_FLOW)/global_route.tcl
