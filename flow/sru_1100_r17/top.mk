# Release 1.7 of the 1.1 GHz grade: the same metal-only ECO as the 1.0 GHz
# part's, on the grade's final top. Included after the grade's top and
# release 1.7's 1.0 GHz top.

G17_TOP := $(CURDIR)/build/sru_1100_r17
G17_RESULTS := $(G17_TOP)/orfs/results/asap7/sru/base
G17_REPORTS := $(G17_TOP)/orfs/reports/asap7/sru/base
G17_LOGS := $(G17_TOP)/logs
G17_NETLIST := $(G17_TOP)/synth/sru.v

# Synthesis of the 1.7 RTL at 909 ps, as the grade's top: what the layout
# is proved against
.PHONY: synth-1100-r17

synth-1100-r17: eco17-sources $(G_TILE_VIEW_STEP)
	$(call stage,g17_synth,$(ECO17_TOP_SOURCES) $(G_TOP_SDC)/flow.sdc $(G_TOP_SDC)/port_reference.tcl eco/synth.sdc \
	    $(G_TILE_VIEWS)/sru_tile_SS.lib tools/synth.tcl tools/tools.mk,\
	  $(SS_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE),\
	  mkdir -p $(G17_TOP)/synth; \
	  cat $(G_TOP_SDC)/flow.sdc eco/synth.sdc > $(G17_TOP)/synth/synth.sdc; \
	  cp $(G_TOP_SDC)/port_reference.tcl $(G17_TOP)/synth/; \
	  SYNTH_TOP=sru SYNTH_SOURCES='$(ECO17_TOP_SOURCES)' SYNTH_SDC=$(G17_TOP)/synth/synth.sdc SYNTH_BLACKBOXES=sru_tile \
	  SYNTH_RESULTS=$(G17_TOP)/synth SYNTH_LIBS='$(SS_LIBS)' \
	  SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_SS.lib' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' $(SYNTH) 2>&1 | tee $(G17_TOP)/synth/synth.log)

# The ECO on the grade's final top, whose DEF eco/g1100_def.sha256 keeps
g17-patch g17-route g17-finish: private NUM_CORES := $(TOP_THREADS)

.PHONY: g17-start g17-patch g17-route g17-finish gds-1100-r17

g17-start: gds-1100
	@sha256sum --check eco/g1100_def.sha256 || { echo "g17-start: the rebuilt grade top DEF differs from release 1.6's"; exit 1; }

g17-patch: g17-start synth-1100-r17
	$(call stage,g17_patch,$(G_TOP_FINAL)/6_final.def $(G_TOP_FINAL)/6_final.v eco/net_function.py eco/r17_functions.py \
	    eco/spare_patch.tcl eco/r17_gates.tcl flow/coupling_spef.py $(G_TOP_FINAL)/6_final_rcx.spef $(G_TOP_SDC)/func.sdc $(G_TOP_SDC)/port_reference.tcl $(G_TILE_VIEWS)/sru_tile_SS.lib,\
	    $(call corner_libs,SS) $(SRAM_LIBS) $(OPENROAD_EXE) $(R15_LONG_NET_UM) $(R17_TAP_MARGIN) $(R17_ALLOWANCE),\
	  mkdir -p $(G17_RESULTS) $(G17_REPORTS) $(G17_LOGS); \
	  python3 eco/net_function.py --netlist $(G_TOP_FINAL)/6_final.v --liberty $(SS_LIBS) \
	    --targets eco/r17_functions.py --tcl $(G17_RESULTS)/nets.tcl | tee $(G17_LOGS)/7_0_nets.log; \
	  python3 flow/coupling_spef.py --factor 2 $(G_TOP_FINAL)/6_final_rcx.spef $(G17_RESULTS)/base_late.spef; \
	  python3 flow/coupling_spef.py --factor 0 $(G_TOP_FINAL)/6_final_rcx.spef $(G17_RESULTS)/base_early.spef; \
	  ECO_IN_DB=$(G_TOP_FINAL)/6_final.odb ECO_OUT_DB=$(G17_RESULTS)/7_1_patch.odb ECO_NETS_TCL=$(G17_RESULTS)/nets.tcl \
	  ECO_TIMING_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_SS.lib' PORT_CORNER=SS \
	  ECO_TIMING_SPEF_LATE=$(G17_RESULTS)/base_late.spef ECO_TIMING_SPEF_EARLY=$(G17_RESULTS)/base_early.spef ECO_TAP_MARGIN=$(R17_TAP_MARGIN) ECO_ALLOWANCE=$(R17_ALLOWANCE) ECO_TIMING_SDC=$(G_TOP_SDC)/func.sdc \
	  ECO_GATES=eco/r17_gates.tcl ECO_LABEL='g17 patch' ECO_PREFIX=eco17_ \
	  ECO_LONG_NET_UM=$(R15_LONG_NET_UM) ECO_OUT_DEF=$(G17_RESULTS)/7_1_patch.def \
	  ECO_CHANGED_NETS=$(G17_RESULTS)/changed_nets.txt \
	    $(PNR) eco/spare_patch.tcl > $(G17_LOGS)/7_1_patch.log || { tail -20 $(G17_LOGS)/7_1_patch.log; exit 1; }; \
	  grep '^g17 patch' $(G17_LOGS)/7_1_patch.log)

g17-route: g17-patch
	$(call stage,g17_route,$(STAMPS)/g17_patch eco/fixed_routes.py eco/spare_route.tcl eco/def_to_db.tcl \
	    $(TOP_FLOW)/fastroute.tcl $(G_TOP_LEFS),$(OPENROAD_EXE),\
	  python3 eco/fixed_routes.py fix $(G17_RESULTS)/7_1_patch.def $(G17_RESULTS)/7_1_fixed.def \
	    --nets $(G17_RESULTS)/changed_nets.txt --held $(G17_RESULTS)/held_nets.txt; \
	  ECO_LEFS='$(G_TOP_LEFS)' ECO_IN_DEF=$(G17_RESULTS)/7_1_fixed.def ECO_OUT_DEF=$(G17_RESULTS)/7_2_route_fixed.def \
	  ECO_ROUTING_LAYERS=$(TOP_FLOW)/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  ECO_DRC_REPORT=$(G17_REPORTS)/7_2_route_drc.rpt ECO_LABEL='g17 route' \
	    $(PNR) eco/spare_route.tcl > $(G17_LOGS)/7_2_route.log || { tail -20 $(G17_LOGS)/7_2_route.log; exit 1; }; \
	  grep 'Number of violations' $(G17_LOGS)/7_2_route.log | tail -1; \
	  grep '^g17 route' $(G17_LOGS)/7_2_route.log; \
	  python3 eco/fixed_routes.py release $(G17_RESULTS)/7_2_route_fixed.def $(G17_RESULTS)/7_2_route.def \
	    --nets $(G17_RESULTS)/held_nets.txt; \
	  ECO_LEFS='$(G_TOP_LEFS)' ECO_IN_DEF=$(G17_RESULTS)/7_2_route.def ECO_OUT_DB=$(G17_RESULTS)/7_2_route.odb \
	    $(PNR) eco/def_to_db.tcl > $(G17_LOGS)/7_2_route_db.log || { tail -20 $(G17_LOGS)/7_2_route_db.log; exit 1; }; \
	  python3 eco/net_routes.py $(G17_RESULTS)/7_2_route.def --before $(G_TOP_FINAL)/6_final.def \
	    --nets @$(G17_RESULTS)/changed_nets.txt > $(G17_REPORTS)/7_2_route_nets.txt \
	    || { cat $(G17_REPORTS)/7_2_route_nets.txt; exit 1; }; \
	  grep '^net routes' $(G17_REPORTS)/7_2_route_nets.txt)

ORFS_G17 = $(ORFS_G_TOP) SRU_BUILD=$(G17_TOP)

g17_report = for mode in func shift; do \
               REPORT_DB=$(G17_RESULTS)/6_final.odb REPORT_SDC=$(G_TOP_SDC)/$$mode.sdc REPORT_PORT_MODES=1 \
               REPORT_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_SS.lib' \
               REPORT_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_FF.lib' \
               REPORT_TILE_LIB_SS=$(G_TILE_VIEWS)/sru_tile_SS.lib REPORT_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
               REPORT_PARASITICS=$(G17_RESULTS)/6_final_rcx.spef REPORT_FILE=$(G17_REPORTS)/6_final_$$mode.txt \
               PLATFORM_DIR=$(PLATFORM_DIR) SRU_TILE_LATENCY_OFFSET=$(G_TOP_TILE_LATENCY_OFFSET) \
               $(PNR) $(TOP_FLOW)/stage_report.tcl > $(G17_LOGS)/6_final_$$mode.log \
               || { tail -20 $(G17_LOGS)/6_final_$$mode.log; exit 1; }; \
               head -7 $(G17_REPORTS)/6_final_$$mode.txt; \
             done

# Final views: DEF, netlist, GDS with the tile's cells once, extraction,
# timing of both modes and the picture
g17-finish: g17-route
	$(call stage,g17_finish,$(STAMPS)/g17_route $(G_TILE_VIEW_GDS) eco/finish.tcl flow/extract.tcl \
	    $(TOP_FLOW)/gds_dedupe.py $(TOP_FLOW)/stage_report.tcl $(TOP_FLOW)/image.tcl $(G_TOP_SDC)/func.sdc $(G_TOP_SDC)/shift.sdc,,\
	  ECO_IN_DB=$(G17_RESULTS)/7_2_route.odb ECO_OUT_DB=$(G17_RESULTS)/6_final.odb \
	  ECO_DEF=$(G17_RESULTS)/6_final.def ECO_NETLIST=$(G17_RESULTS)/6_final.v \
	    $(PNR) eco/finish.tcl > $(G17_LOGS)/6_final.log || { tail -20 $(G17_LOGS)/6_final.log; exit 1; }; \
	  cp $(G_TOP_FINAL)/6_final.sdc $(G17_RESULTS)/6_final.sdc; \
	  mkdir -p $(G17_TOP)/orfs/logs/asap7/sru/base; \
	  $(ORFS_G17) do-gds; \
	  klayout -zz -rd gds=$(G17_RESULTS)/6_final.gds -rd tile=$(G_TILE_VIEWS)/sru_tile.gds \
	    -r $(TOP_FLOW)/gds_dedupe.py; \
	  $(call extract,$(G_TOP_LEFS),$(G17_RESULTS)/6_final.def,$(G17_RESULTS)/6_final_rcx.spef); \
	  $(g17_report); \
	  SRU_LEFS='$(G_TOP_LEFS)' SRU_DEF=$(G17_RESULTS)/6_final.def SRU_IMAGE=$(G17_TOP)/sru_1100_routed.png \
	  SRU_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(G17_LOGS)/6_final_image.log)

gds-1100-r17: g17-finish

# Whole sign-off of the grade's 1.7 top
G17_SIGNOFF := signoff/sru_1100_r17.toml signoff/sru_1100.limits.toml signoff/designs/sru_1100_r17.json \
               $(wildcard signoff/pending) $(ECO17_TOP_SOURCES)

.PHONY: signoff-1100-r17

signoff-1100-r17: gds-1100-r17
	$(call stage,g17_signoff,$(STAMPS)/g17_finish $(STAMPS)/tile1100_signoff $(G17_SIGNOFF) \
	    $(sort $(wildcard $(ECO17_SRC)/tb/*.sv $(ECO17_SRC)/tb/models/*.sv)),,\
	  mkdir -p $(G17_LOGS); \
	  signoff run signoff/sru_1100_r17.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(G17_LOGS)/signoff.log)

# The own checks of make signoff on this layout, as on the grade's 1.6 top.
# The stitch log and hold cells are release 1.6's, since the ECO adds no
# cell.
G17_CHECK_VARS = $(G_TOP_CHECK_VARS) TOP_RESULTS=$(G17_RESULTS) TOP_REPORTS=$(G17_REPORTS) TOP_LOGS=$(G17_LOGS) \
                 TOP_SIGNOFF_NAME=sru_1100_r17 CHECKS=$(CURDIR)/build/checks/1100_r17 \
                 RELEASE_HOLD_COUNT='--hold-defs $(G_TOP_RESULTS)/5_1_grt.def $(G17_RESULTS)/6_final.def' \
                 XCHECK_RTL='$(ECO17_TOP_SOURCES)' CROSSTALK_THROUGH='eco17_*'

.PHONY: g17-check-% check-spares-1100-r17 paths-1100-r17

g17-check-%:
	$(MAKE) --no-print-directory $* $(G17_CHECK_VARS)

check-spares-1100-r17:
	@failed=0; \
	echo "tile:"; \
	python3 eco/check_spares.py --def $(G_TILE_FINAL)/6_final.def --radius $(TILE_SPARE_RADIUS) || failed=1; \
	echo "top:"; \
	python3 eco/check_spares.py --def $(G17_RESULTS)/6_final.def --radius $(TOP_SPARE_RADIUS) || failed=1; \
	test $$failed -eq 0

# Hand-off of the grade's release 1.7
G17_HANDOFF_VARS = $(G17_CHECK_VARS) HANDOFF_TILE_NAME=sru_tile_1100 HANDOFF_TOP_NAME=sru_1100_r17 \
                   TOP_SDC=$(G_TOP_SDC)/flow.sdc HANDOFF_SDC_BY_CORNER=1 HANDOFF_TILE_SDC_BY_CORNER=1 \
                   HANDOFF_TILE_VIEW_DIR=$(G_TILE_VIEWS) HANDOFF=$(G_HANDOFF)
G17_HANDOFF_EXTRA = cp $(G_TILE_VIEWS)/sru_tile_spares.csv $(G_HANDOFF)/sru_tile/sru_tile_spares.csv; \
                    python3 eco/spare_map.py $(G17_RESULTS)/6_final.def $(G_HANDOFF)/sru/sru_spares.csv

# Worst setup and hold path through each net of the ECO, at SS and FF
paths-1100-r17:
	@mkdir -p $(CHECKS)/1100_r17/paths
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	  PATHS_LIBS='$(call corner_libs,$(corner)) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_$(corner).lib' \
	  PATHS_DB=$(G17_RESULTS)/6_final.odb PATHS_SPEF=$(G17_RESULTS)/6_final_rcx.spef \
	  PATHS_SDC=$(G_TOP_SDC)/$(mode).sdc PORT_CORNER=$(corner) SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS) \
	  PATHS_NETS='eco17_*' PATHS_LABEL='g17 paths' \
	    $(PNR) eco/r15_paths.tcl > $(CHECKS)/1100_r17/paths/$(mode)_$(corner).log || failed=1; \
	  echo "$(mode) $(corner):"; grep '^g17 paths\|^Error' $(CHECKS)/1100_r17/paths/$(mode)_$(corner).log;)) \
	test $$failed -eq 0

# Crosstalk bound of this layout on the flow's own extraction, before its
# sign-off
.PHONY: crosstalk-1100-r17

crosstalk-1100-r17:
	$(MAKE) --no-print-directory crosstalk-top CROSSTALK_DIR=$(CHECKS)/1100_r17/crosstalk_flow \
	  CROSSTALK_TOP_CONSTRAINTS=$(G_TOP_SDC) CROSSTALK_THROUGH='eco17_*' \
	  CROSSTALK_TOP_NETLIST=$(G17_RESULTS)/6_final.v \
	  CROSSTALK_TOP_SPEF_SS=$(G17_RESULTS)/6_final_rcx.spef CROSSTALK_TOP_SPEF_FF=$(G17_RESULTS)/6_final_rcx.spef \
	  CROSSTALK_TILE_NETLIST=build/signoff/sru_tile_1100/layout/final.v \
	  CROSSTALK_TILE_SPEF_SS=build/signoff/sru_tile_1100/parasitics/SS.spef \
	  CROSSTALK_TILE_SPEF_FF=build/signoff/sru_tile_1100/parasitics/FF.spef
