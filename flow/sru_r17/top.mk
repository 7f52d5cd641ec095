# Release 1.7 of the 1.0 GHz part: a metal-only ECO on release 1.5's routed
# top, which gates in_ready with the synchronized core reset. Included after
# release 1.5's top and eco/bench_r17.mk.

# Synthesis of the 1.7 RTL, as release 1.5's: what the 1.7 layout is
# proved against
ECO17_TOP := $(ECO17)/sru

.PHONY: eco17-synth-top

eco17-synth-top: eco17-sources synth-top
	$(call stage,eco17_top_synth,$(ECO17_TOP_SOURCES) $(TOP_SDC) eco/synth.sdc $(TOP)/abstract/sru_tile_SS.lib \
	    tools/synth.tcl tools/tools.mk,\
	  $(SS_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE),\
	  mkdir -p $(ECO17_TOP)/synth; \
	  cat $(TOP_SDC) eco/synth.sdc > $(ECO17_TOP)/synth/synth.sdc; \
	  SYNTH_TOP=sru SYNTH_SOURCES='$(ECO17_TOP_SOURCES)' SYNTH_SDC=$(ECO17_TOP)/synth/synth.sdc SYNTH_BLACKBOXES=sru_tile \
	  SYNTH_RESULTS=$(ECO17_TOP)/synth SYNTH_LIBS='$(SS_LIBS)' \
	  SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TOP)/abstract/sru_tile_SS.lib' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' $(SYNTH) 2>&1 | tee $(ECO17_TOP)/synth/synth.log)

# The ECO on release 1.5's routed top
# Its start must be release 1.5's DEF, which eco/r15_def.sha256 keeps.
R17_TOP := $(CURDIR)/build/sru_r17
R17_RESULTS := $(R17_TOP)/orfs/results/asap7/sru/base
R17_REPORTS := $(R17_TOP)/orfs/reports/asap7/sru/base
R17_LOGS := $(R17_TOP)/logs

r17-patch r17-route r17-finish: private NUM_CORES := $(TOP_THREADS)

# Choice of the reset net that the ECO taps: its own paths must keep this
# much setup slack (ps) in the crosstalk bound, since the net is routed
# again, and its cost is its arrival plus this allowance (ps/um) to the port
R17_TAP_MARGIN := 7
R17_ALLOWANCE := 2.0

.PHONY: r17-start r17-patch r17-route r17-finish gds-r17

r17-start: gds-r15
	@sha256sum --check eco/r15_def.sha256 || { echo "r17-start: the rebuilt top DEF differs from release 1.5's"; exit 1; }

r17-patch: r17-start eco17-synth-top
	$(call stage,r17_patch,$(R15_RESULTS)/6_final.def $(R15_RESULTS)/6_final.v eco/net_function.py eco/r17_functions.py \
	    eco/spare_patch.tcl eco/r17_gates.tcl flow/coupling_spef.py $(R15_RESULTS)/6_final_rcx.spef $(R14_SDC)/func.sdc $(R14_SDC)/port_reference.tcl $(ECO_TILE_VIEWS)/sru_tile_SS.lib,\
	    $(call corner_libs,SS) $(SRAM_LIBS) $(OPENROAD_EXE) $(R15_LONG_NET_UM) $(R17_TAP_MARGIN) $(R17_ALLOWANCE),\
	  mkdir -p $(R17_RESULTS) $(R17_REPORTS) $(R17_LOGS); \
	  python3 eco/net_function.py --netlist $(R15_RESULTS)/6_final.v --liberty $(SS_LIBS) \
	    --targets eco/r17_functions.py --tcl $(R17_RESULTS)/nets.tcl | tee $(R17_LOGS)/7_0_nets.log; \
	  python3 flow/coupling_spef.py --factor 2 $(R15_RESULTS)/6_final_rcx.spef $(R17_RESULTS)/base_late.spef; \
	  python3 flow/coupling_spef.py --factor 0 $(R15_RESULTS)/6_final_rcx.spef $(R17_RESULTS)/base_early.spef; \
	  ECO_IN_DB=$(R15_RESULTS)/6_final.odb ECO_OUT_DB=$(R17_RESULTS)/7_1_patch.odb ECO_NETS_TCL=$(R17_RESULTS)/nets.tcl \
	  ECO_TIMING_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' PORT_CORNER=SS \
	  ECO_TIMING_SPEF_LATE=$(R17_RESULTS)/base_late.spef ECO_TIMING_SPEF_EARLY=$(R17_RESULTS)/base_early.spef ECO_TAP_MARGIN=$(R17_TAP_MARGIN) ECO_ALLOWANCE=$(R17_ALLOWANCE) ECO_TIMING_SDC=$(R14_SDC)/func.sdc \
	  ECO_GATES=eco/r17_gates.tcl ECO_LABEL='r17 patch' ECO_PREFIX=eco17_ \
	  ECO_LONG_NET_UM=$(R15_LONG_NET_UM) ECO_OUT_DEF=$(R17_RESULTS)/7_1_patch.def \
	  ECO_CHANGED_NETS=$(R17_RESULTS)/changed_nets.txt \
	    $(PNR) eco/spare_patch.tcl > $(R17_LOGS)/7_1_patch.log || { tail -20 $(R17_LOGS)/7_1_patch.log; exit 1; }; \
	  grep '^r17 patch' $(R17_LOGS)/7_1_patch.log)

r17-route: r17-patch
	$(call stage,r17_route,$(STAMPS)/r17_patch eco/fixed_routes.py eco/spare_route.tcl eco/def_to_db.tcl \
	    $(TOP_FLOW)/fastroute.tcl $(R14_LEFS),$(OPENROAD_EXE),\
	  python3 eco/fixed_routes.py fix $(R17_RESULTS)/7_1_patch.def $(R17_RESULTS)/7_1_fixed.def \
	    --nets $(R17_RESULTS)/changed_nets.txt --held $(R17_RESULTS)/held_nets.txt; \
	  ECO_LEFS='$(R14_LEFS)' ECO_IN_DEF=$(R17_RESULTS)/7_1_fixed.def ECO_OUT_DEF=$(R17_RESULTS)/7_2_route_fixed.def \
	  ECO_ROUTING_LAYERS=$(TOP_FLOW)/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  ECO_DRC_REPORT=$(R17_REPORTS)/7_2_route_drc.rpt ECO_LABEL='r17 route' \
	    $(PNR) eco/spare_route.tcl > $(R17_LOGS)/7_2_route.log || { tail -20 $(R17_LOGS)/7_2_route.log; exit 1; }; \
	  grep 'Number of violations' $(R17_LOGS)/7_2_route.log | tail -1; \
	  grep '^r17 route' $(R17_LOGS)/7_2_route.log; \
	  python3 eco/fixed_routes.py release $(R17_RESULTS)/7_2_route_fixed.def $(R17_RESULTS)/7_2_route.def \
	    --nets $(R17_RESULTS)/held_nets.txt; \
	  ECO_LEFS='$(R14_LEFS)' ECO_IN_DEF=$(R17_RESULTS)/7_2_route.def ECO_OUT_DB=$(R17_RESULTS)/7_2_route.odb \
	    $(PNR) eco/def_to_db.tcl > $(R17_LOGS)/7_2_route_db.log || { tail -20 $(R17_LOGS)/7_2_route_db.log; exit 1; }; \
	  python3 eco/net_routes.py $(R17_RESULTS)/7_2_route.def --before $(R15_RESULTS)/6_final.def \
	    --nets @$(R17_RESULTS)/changed_nets.txt > $(R17_REPORTS)/7_2_route_nets.txt \
	    || { cat $(R17_REPORTS)/7_2_route_nets.txt; exit 1; }; \
	  grep '^net routes' $(R17_REPORTS)/7_2_route_nets.txt)

ORFS_R17 = $(ORFS_R14) SRU_BUILD=$(R17_TOP)

r17_report = for mode in func shift; do \
               REPORT_DB=$(R17_RESULTS)/6_final.odb REPORT_SDC=$(R14_SDC)/$$mode.sdc REPORT_PORT_MODES=1 \
               REPORT_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
               REPORT_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_FF.lib' \
               REPORT_TILE_LIB_SS=$(ECO_TILE_VIEWS)/sru_tile_SS.lib REPORT_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
               REPORT_PARASITICS=$(R17_RESULTS)/6_final_rcx.spef REPORT_FILE=$(R17_REPORTS)/6_final_$$mode.txt \
               PLATFORM_DIR=$(PLATFORM_DIR) SRU_TILE_LATENCY_OFFSET=$(R14_TILE_LATENCY_OFFSET) \
               $(PNR) $(TOP_FLOW)/stage_report.tcl > $(R17_LOGS)/6_final_$$mode.log \
               || { tail -20 $(R17_LOGS)/6_final_$$mode.log; exit 1; }; \
               head -7 $(R17_REPORTS)/6_final_$$mode.txt; \
             done

# Final views: DEF, netlist, GDS with the tile's cells once, extraction,
# timing of both modes and the picture
r17-finish: r17-route
	$(call stage,r17_finish,$(STAMPS)/r17_route $(ECO_TILE_VIEWS)/sru_tile.gds eco/finish.tcl flow/extract.tcl \
	    $(TOP_FLOW)/gds_dedupe.py $(TOP_FLOW)/stage_report.tcl $(TOP_FLOW)/image.tcl $(R14_SDC)/func.sdc $(R14_SDC)/shift.sdc,,\
	  ECO_IN_DB=$(R17_RESULTS)/7_2_route.odb ECO_OUT_DB=$(R17_RESULTS)/6_final.odb \
	  ECO_DEF=$(R17_RESULTS)/6_final.def ECO_NETLIST=$(R17_RESULTS)/6_final.v \
	    $(PNR) eco/finish.tcl > $(R17_LOGS)/6_final.log || { tail -20 $(R17_LOGS)/6_final.log; exit 1; }; \
	  mkdir -p $(R17_TOP)/orfs/logs/asap7/sru/base; \
	  $(ORFS_R17) do-gds; \
	  klayout -zz -rd gds=$(R17_RESULTS)/6_final.gds -rd tile=$(ECO_TILE_VIEWS)/sru_tile.gds \
	    -r $(TOP_FLOW)/gds_dedupe.py; \
	  $(call extract,$(R14_LEFS),$(R17_RESULTS)/6_final.def,$(R17_RESULTS)/6_final_rcx.spef); \
	  $(r17_report); \
	  SRU_LEFS='$(R14_LEFS)' SRU_DEF=$(R17_RESULTS)/6_final.def SRU_IMAGE=$(R17_TOP)/sru_routed.png \
	  SRU_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(R17_LOGS)/6_final_image.log)

gds-r17: r17-finish

# Whole sign-off of the 1.7 top
R17_SIGNOFF := signoff/sru_r17.toml signoff/sru.limits.toml signoff/designs/sru_r17.json \
               $(wildcard signoff/pending) $(ECO17_TOP_SOURCES)

.PHONY: signoff-r17

signoff-r17: gds-r17
	$(call stage,r17_signoff,$(STAMPS)/r17_finish $(STAMPS)/eco_tile_signoff $(R17_SIGNOFF) \
	    $(sort $(wildcard $(ECO17_SRC)/tb/*.sv $(ECO17_SRC)/tb/models/*.sv)),,\
	  mkdir -p $(R17_LOGS); \
	  signoff run signoff/sru_r17.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(R17_LOGS)/signoff.log)

# The own checks of make signoff on this layout, as on release 1.5's. The
# stitch log and the hold cells are release 1.4's, since neither ECO adds a
# cell or a flop.
R17_CHECK_VARS = $(R15_CHECK_VARS) TOP_RESULTS=$(R17_RESULTS) TOP_REPORTS=$(R17_REPORTS) TOP_LOGS=$(R17_LOGS) \
                 TOP_SIGNOFF_NAME=sru_r17 CHECKS=$(CURDIR)/build/checks/r17 \
                 RELEASE_HOLD_COUNT='--hold-defs $(R14_RESULTS)/5_1_grt.def $(R17_RESULTS)/6_final.def' \
                 XCHECK_RTL='$(ECO17_TOP_SOURCES)' CROSSTALK_THROUGH='eco17_*'

.PHONY: r17-check-% check-spares-r17

r17-check-%:
	$(MAKE) --no-print-directory $* $(R17_CHECK_VARS)

check-spares-r17:
	@failed=0; \
	echo "tile:"; \
	python3 eco/check_spares.py --def $(ECO_TILE_RESULTS)/6_final.def --radius $(TILE_SPARE_RADIUS) || failed=1; \
	echo "top:"; \
	python3 eco/check_spares.py --def $(R17_RESULTS)/6_final.def --radius $(TOP_SPARE_RADIUS) || failed=1; \
	test $$failed -eq 0

# Hand-off of release 1.7: release 1.4's tile views and this top's
R17_HANDOFF_VARS = $(R17_CHECK_VARS) HANDOFF_TILE_NAME=sru_tile_eco HANDOFF_TOP_NAME=sru_r17 \
                   TOP_SDC=$(R14_SDC)/flow.sdc HANDOFF_SDC_BY_CORNER=1 \
                   HANDOFF_TILE_VIEW_DIR=$(ECO_TILE_VIEWS)
R17_HANDOFF_EXTRA = cp $(ECO_TILE_VIEWS)/sru_tile_spares.csv $(HANDOFF)/sru_tile/sru_tile_spares.csv; \
                    python3 eco/spare_map.py $(R17_RESULTS)/6_final.def $(HANDOFF)/sru/sru_spares.csv

# Worst setup and hold path through each net of the ECO, at SS and FF
.PHONY: paths-r17

paths-r17:
	@mkdir -p $(CHECKS)/r17/paths
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	  PATHS_LIBS='$(call corner_libs,$(corner)) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_$(corner).lib' \
	  PATHS_DB=$(R17_RESULTS)/6_final.odb PATHS_SPEF=$(R17_RESULTS)/6_final_rcx.spef \
	  PATHS_SDC=$(R14_SDC)/$(mode).sdc PORT_CORNER=$(corner) SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS) \
	  PATHS_NETS='eco17_*' PATHS_LABEL='r17 paths' \
	    $(PNR) eco/r15_paths.tcl > $(CHECKS)/r17/paths/$(mode)_$(corner).log || failed=1; \
	  echo "$(mode) $(corner):"; grep '^r17 paths\|^Error' $(CHECKS)/r17/paths/$(mode)_$(corner).log;)) \
	test $$failed -eq 0

# Crosstalk bound of this layout on the flow's own extraction, before its
# sign-off
.PHONY: crosstalk-r17

crosstalk-r17:
	$(MAKE) --no-print-directory crosstalk-top CROSSTALK_DIR=$(CHECKS)/r17/crosstalk_flow \
	  CROSSTALK_TOP_CONSTRAINTS=$(R14_SDC) CROSSTALK_THROUGH='eco17_*' \
	  CROSSTALK_TOP_NETLIST=$(R17_RESULTS)/6_final.v \
	  CROSSTALK_TOP_SPEF_SS=$(R17_RESULTS)/6_final_rcx.spef CROSSTALK_TOP_SPEF_FF=$(R17_RESULTS)/6_final_rcx.spef \
	  CROSSTALK_TILE_NETLIST=build/signoff/sru_tile_eco/layout/final.v \
	  CROSSTALK_TILE_SPEF_SS=build/signoff/sru_tile_eco/parasitics/SS.spef \
	  CROSSTALK_TILE_SPEF_FF=build/signoff/sru_tile_eco/parasitics/FF.spef
