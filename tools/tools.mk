# Tools of the flow: gatesyn synthesizes, laypnr places and routes

# Layout: the flow's steps and our own sessions run on laypnr
export OPENROAD_EXE := $(shell command -v laypnr)
export SRU_LAYOUT_SETTINGS := $(CURDIR)/tools/layout_settings.tcl
export SRU_ROUTE_CHECK := $(CURDIR)/tools/route_check.tcl
PNR = $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# Synthesis
SYNTH = gatesyn tools/synth.tcl
export SYNTH_THREADS = $(NUM_CORES)
export SYNTH_EFFORT = medium
export SYNTH_SDC_DIR = /opt/signoff

# SLVT is priced up against LVT and RVT to keep it under a quarter of the
# cells. gatesyn's own price for the leakiest twin is 4%.
export SYNTH_LEAK_PRICE = 0.10
export SYNTH_SLVT_LIMIT = 0.25

# Equivalence of a placed or routed level with its RTL, on eqcheck
EQUIV = bash tools/eqcheck.sh
export EQUIV_THREADS = $(NUM_CORES)
export EQUIV_BUDGET = 1800

# Gate-level runs of generated testbenches, on Poppy
SIM_NETLIST = bash tools/simulate_netlist.sh
