# sru top of the 1.1 GHz grade: release 1.4's layout method and hooks, on
# the grade's tile views and constraints
SRU_1100_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SRU_1100_FLOW)/../sru_r14/config.mk

# Routing
export POST_GLOBAL_ROUTE_TCL = $(SRU_1100_FLOW)/global_route.tcl
