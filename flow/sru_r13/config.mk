# sru top of release 1.3 in the flow: release 1.1's settings, with the hooks
# below in place of its own where they differ
SRU_R13_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SRU_R13_FLOW)/../sru/config.mk

# Placement
export PRE_IO_PLACEMENT_TCL = $(SRU_R13_FLOW)/pins.tcl
# The lanes and the control are placed in regions of their own.
export PRE_GLOBAL_PLACE_TCL = $(SRU_R13_FLOW)/global_place.tcl
# The spare cell groups go in after detailed placement, ahead of the layout
# checks that the stage runs.
export POST_DETAIL_PLACE_TCL = $(SRU_R13_FLOW)/place_spares.tcl

# Clock tree
# The trunk, taps, tile nets and gate roots keep a spacing rule without the
# extra width, and the tree balances against the tile's latest register.
export PRE_CTS_TCL = $(SRU_R13_FLOW)/clock_trunk.tcl

# Routing
export POST_GLOBAL_ROUTE_TCL = $(SRU_R13_FLOW)/global_route.tcl
# The first global route may end with a few edges over capacity at the
# strip's mouths. Only the full route after the repairs must have none.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 200 -verbose -allow_congestion
# Hold after routing is repaired in a step of its own, against the
# crosstalk bound and then on the plain extraction (route_bound.tcl).
export POST_DETAIL_ROUTE_TCL =
