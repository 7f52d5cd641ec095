# Top of the 1.1 GHz grade (sru_1100): release 1.4's layout method and
# hooks, on the grade's synthesis, tile views and constraints
# Included from the Makefile after the grade's tile.

G_TOP := $(CURDIR)/build/sru_1100
G_TOP_SDC := constraints/sru_1100
G_TOP_FLOW := flow/sru_r14
G_TOP_CONFIG := $(CURDIR)/flow/sru_1100/config.mk
G_TOP_RESULTS := $(G_TOP)/orfs/results/asap7/sru/base
G_TOP_REPORTS := $(G_TOP)/orfs/reports/asap7/sru/base
G_TOP_LOGS := $(G_TOP)/logs
G_TOP_ORFS_LOGS := $(G_TOP)/orfs/logs/asap7/sru/base
G_TOP_NETLIST := $(G_TOP)/synth/sru.v
G_TOP_LEFS := $(filter-out $(TOP_TILE_LEF),$(TOP_LEFS)) $(G_TILE_VIEWS)/sru_tile.lef
G_TOP_TIMING_LIBS := $(SS_LIBS) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_SS.lib

# The tile's views may end their latest clock path at a spare flop, and the
# tree balances against the latest register. The views step measures the
# offset; the placed tile's abstracts have none.
G_TOP_TILE_LATENCY_OFFSET := $(or $(shell cat $(G_TILE_VIEWS)/latency_offset.txt 2>/dev/null),0)
G_TOP_CLOCK_SPACING := 3

# Hold margin of the repair on global routes, and the repair after routing
# against the crosstalk bound: rounds and margins, then the plain hold
# margin, all in ps. Across the tiles' edges the bound's reading with the
# tiles as views lay 10.8 ps above flat timing at FF on the grade's layout
# (scan hops out of g_tile[6] and g_tile[7]), so those pins get 12 ps more.
G_TOP_TREE_HOLD_MARGIN := 0
G_TOP_GRT_HOLD_MARGIN := 7
G_TOP_GRT_WIDE_HOLD := 0
G_TOP_BOUND_ROUNDS := 3
G_TOP_BOUND_SETUP_MARGIN := 10
G_TOP_BOUND_HOLD_MARGIN := 2
G_TOP_BOUND_TILE_HOLD_MARGIN := 12
G_TOP_BOUND_FINAL_ROUNDS := 2
G_TOP_BOUND_PLAIN_HOLD_MARGIN := 7

# Power: share of paths whose slack the repair after the tree gives to
# power (0 for none), and the tile clock drivers' cell
G_TOP_RECOVER_POWER := 0
G_TOP_TILE_DRIVER := BUFx6f_ASAP7_75t_L
G_TOP_LEAF_SPACING := 0

# The ports' reference figures against each session's mean clock arrival:
# the tolerance on estimated wires (tree, global routes) and on extraction
G_TOP_PORT_TOLERANCE_ESTIMATE := 5
G_TOP_PORT_TOLERANCE := 1

G_TOP_FLOORPLAN := $(TOP_FLOORPLAN) $(G_TOP_FLOW)/config.mk flow/sru_1100/config.mk
G_TOP_PLACE := $(TOP_PLACE) $(TOP_RESULTS)/3_2_place_iop.tcl $(R13_FLOW)/pins.tcl $(R13_FLOW)/global_place.tcl $(R13_FLOW)/place_groups.tcl $(R13_FLOW)/place_spares.tcl $(R13_FLOW)/spares.tcl eco/spares.tcl
G_TOP_CTS := $(TOP_CTS) tools/bound_repair_options.tcl $(R13_FLOW)/clock_trunk.tcl $(G_TOP_FLOW)/clock_trunk.tcl $(G_TOP_FLOW)/cts_repair.tcl flow/port_modes.tcl $(G_TOP_SDC)/flow.sdc
G_TOP_ROUTE := $(TOP_ROUTE) flow/sru_1100/global_route.tcl $(G_TOP_FLOW)/route_bound.tcl tools/bound_repair_options.tcl $(R13_FLOW)/pin_shapes.py $(TOP_RESULTS)/3_place.def $(G_TOP_SDC)/func.sdc $(G_TOP_SDC)/port_reference.tcl flow/port_modes.tcl

floorplan-1100 place-1100 cts-1100 route-1100 gds-1100: private NUM_CORES := $(TOP_THREADS)

ORFS_G_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(G_TOP_CONFIG) SRU_BUILD=$(G_TOP) SDC_FILE=$(CURDIR)/$(G_TOP_SDC)/flow.sdc \
           SYNTH_NETLIST_FILES=$(G_TOP_NETLIST) SRU_LAYOUT_SDC=$(CURDIR)/$(G_TOP_SDC)/flow.sdc \
           SRU_PORT_TOLERANCE_ESTIMATE=$(G_TOP_PORT_TOLERANCE_ESTIMATE) SRU_RECOVER_POWER=$(G_TOP_RECOVER_POWER) \
           SRU_TILE_DRIVER=$(G_TOP_TILE_DRIVER) SRU_LEAF_SPACING=$(G_TOP_LEAF_SPACING) \
           SRU_TILE_LEF=$(G_TILE_VIEWS)/sru_tile.lef SRU_TILE_LIB_SS=$(G_TILE_VIEWS)/sru_tile_SS.lib \
           SRU_TILE_LIB_FF=$(G_TILE_VIEWS)/sru_tile_FF.lib SRU_TILE_GDS=$(G_TILE_VIEW_GDS) \
           SRU_TILE_LATENCY_OFFSET=$(G_TOP_TILE_LATENCY_OFFSET) SRU_CLOCK_SPACING=$(G_TOP_CLOCK_SPACING) \
           SRU_PIN_PLACEMENT=$(TOP_RESULTS)/3_2_place_iop.tcl SPARES_RADIUS=$(TOP_SPARE_RADIUS) SRU_GRT_HOLD_MARGIN=$(G_TOP_GRT_HOLD_MARGIN) \
           SRU_GRT_WIDE_HOLD=$(G_TOP_GRT_WIDE_HOLD) HOLD_SLACK_MARGIN=$(G_TOP_TREE_HOLD_MARGIN) \
           SRU_REPAIR_OPTIONS=$(CURDIR)/tools/bound_repair_options.tcl \
           DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(TOP_THREADS)

g_top_def = SRU_ODB=$(G_TOP_RESULTS)/$(1).odb SRU_DEF=$(G_TOP_RESULTS)/$(1).def \
          $(PNR) $(TOP_FLOW)/write_def.tcl > $(G_TOP_LOGS)/$(1).def.log

g_top_report = for mode in $(3); do \
               REPORT_DB=$(G_TOP_RESULTS)/$(1).odb REPORT_SDC=$(G_TOP_SDC)/$$mode.sdc REPORT_PORT_MODES=1 \
               REPORT_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_SS.lib' \
               REPORT_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_FF.lib' \
               REPORT_TILE_LIB_SS=$(G_TILE_VIEWS)/sru_tile_SS.lib REPORT_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
               REPORT_PARASITICS=$(2) REPORT_FILE=$(G_TOP_REPORTS)/$(1)_$$mode.txt PLATFORM_DIR=$(PLATFORM_DIR) \
               SRU_TILE_LATENCY_OFFSET=$(G_TOP_TILE_LATENCY_OFFSET) \
               $(PNR) $(TOP_FLOW)/stage_report.tcl > $(G_TOP_LOGS)/$(1)_$$mode.log \
               || { tail -20 $(G_TOP_LOGS)/$(1)_$$mode.log; exit 1; }; \
               head -7 $(G_TOP_REPORTS)/$(1)_$$mode.txt; \
             done

g_top_image = SRU_LEFS='$(G_TOP_LEFS)' SRU_DEF=$(G_TOP_RESULTS)/$(1).def SRU_IMAGE=$(G_TOP)/sru_$(2).png \
            SRU_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
            openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(G_TOP_LOGS)/$(1)_image.log

GRADE_TOP_SOURCES = $(GRADE_SRC)/rtl/sru_pkg.sv $(filter-out $(GRADE_SRC)/rtl/sru_pkg.sv,$(sort $(wildcard $(GRADE_SRC)/rtl/*.sv)))

# Synthesis of release 1.5's RTL at 909 ps, against the grade tile's view,
# with release 1.2's bound on the counters' adders
.PHONY: synth-top-1100

synth-top-1100: grade-sources $(G_TILE_VIEW_STEP)
	$(call stage,top1100_synth,$(GRADE_TOP_SOURCES) $(G_TOP_SDC)/flow.sdc $(G_TOP_SDC)/port_reference.tcl eco/synth.sdc \
	    $(G_TILE_VIEWS)/sru_tile_SS.lib tools/synth.tcl tools/tools.mk,\
	  $(SS_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE),\
	  mkdir -p $(G_TOP)/synth; \
	  cat $(G_TOP_SDC)/flow.sdc eco/synth.sdc > $(G_TOP)/synth/synth.sdc; \
	  cp $(G_TOP_SDC)/port_reference.tcl $(G_TOP)/synth/; \
	  SYNTH_TOP=sru SYNTH_SOURCES='$(GRADE_TOP_SOURCES)' SYNTH_SDC=$(G_TOP)/synth/synth.sdc SYNTH_BLACKBOXES=sru_tile \
	  SYNTH_RESULTS=$(G_TOP)/synth SYNTH_LIBS='$(SS_LIBS)' \
	  SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_SS.lib' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' $(SYNTH) 2>&1 | tee $(G_TOP)/synth/synth.log)

.PHONY: floorplan-1100 place-1100 check-1100-floorplan cts-1100 route-1100 gds-1100

floorplan-1100: synth-top-1100 $(G_TILE_VIEW_STEP)
	$(call stage,top1100_floorplan,$(STAMPS)/top1100_synth $(G_TOP_NETLIST) $(G_TILE_VIEWS)/sru_tile.lef \
	    $(G_TILE_VIEWS)/sru_tile_SS.lib $(G_TILE_VIEWS)/sru_tile_FF.lib $(G_TILE_VIEW_GDS) \
	    $(G_TOP_SDC)/flow.sdc $(G_TOP_SDC)/port_reference.tcl $(G_TOP_FLOORPLAN),\
	  $(LAYOUT_DONT_USE) $(OPENROAD_EXE),\
	  rm -rf $(G_TOP)/orfs; mkdir -p $(G_TOP_LOGS); \
	  python3 $(TOP_FLOW)/outline.py --config $(TOP_FLOW)/config.mk --tile-config flow/sru_tile/config.mk \
	    $(G_TILE_VIEWS)/sru_tile.lef $(G_TOP)/floorplan; \
	  mkdir -p $(G_TOP_RESULTS); cp $(G_TOP_SDC)/port_reference.tcl $(G_TOP_RESULTS)/; \
	  $(ORFS_G_TOP) do-yosys; \
	  $(ORFS_G_TOP) do-1_synth; \
	  $(ORFS_G_TOP) do-floorplan; \
	  $(call g_top_def,2_floorplan))

place-1100: floorplan-1100 place-top
	$(call stage,top1100_place,$(STAMPS)/top1100_floorplan $(G_TOP_PLACE),,\
	  $(ORFS_G_TOP) do-place; \
	  $(call g_top_def,3_place); \
	  for sdc in $(G_TOP_SDC)/flow.sdc $(G_TOP_SDC)/func.sdc $(G_TOP_SDC)/shift.sdc; do \
	    CHECK_DB=$(G_TOP_RESULTS)/3_place.odb CHECK_LIBS='$(G_TOP_TIMING_LIBS)' CHECK_SDC=$$sdc CHECK_ENDPOINTS=1 \
	    $(PNR) flow/check_sdc.tcl > $(G_TOP_LOGS)/3_place.$$(basename $$sdc .sdc).check.log \
	    || { tail -20 $(G_TOP_LOGS)/3_place.$$(basename $$sdc .sdc).check.log; exit 1; }; \
	  done; \
	  $(call g_top_image,3_place,placed))

check-1100-floorplan: place-1100
	python3 flow/check_top_floorplan.py --def $(G_TOP_RESULTS)/3_place.def \
	  --config $(TOP_FLOW)/config.mk $(foreach lef,$(G_TOP_LEFS),--lef $(lef))

cts-1100: place-1100
	$(call stage,top1100_cts,$(STAMPS)/top1100_place $(G_TOP_CTS),,\
	  $(ORFS_G_TOP) do-cts; \
	  $(call g_top_def,4_cts); \
	  grep -h "clock trunk:\|clock balance: [0-9]" $(G_TOP_ORFS_LOGS)/4_1_cts.log; \
	  $(call g_top_report,4_cts,placement,func))

route-1100: cts-1100
	$(call stage,top1100_route,$(STAMPS)/top1100_cts $(G_TOP_ROUTE),,\
	  rm -f $(G_TOP_REPORTS)/congestion*.rpt; \
	  $(ORFS_G_TOP) do-5_1_grt; \
	  python3 flow/check_congestion.py --log $(G_TOP_ORFS_LOGS)/5_1_grt.log --reports $(G_TOP_REPORTS) \
	    --final-route 'full global route'; \
	  $(call g_top_def,5_1_grt); \
	  $(call g_top_report,5_1_grt,global_routing,func); \
	  $(ORFS_G_TOP) do-5_2_route; \
	  cp $(G_TOP_RESULTS)/5_2_route.odb $(G_TOP_RESULTS)/5_2_route_plain.odb; \
	  python3 $(R13_FLOW)/pin_shapes.py $(TOP_RESULTS)/3_place.def $(G_TOP_RESULTS)/pin_shapes.txt; \
	  BOUND_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_SS.lib' \
	  BOUND_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_FF.lib' \
	  BOUND_IN_DB=$(G_TOP_RESULTS)/5_2_route_plain.odb BOUND_OUT_DB=$(G_TOP_RESULTS)/5_2_route.odb \
	  BOUND_ROUTING_LAYERS=$(TOP_FLOW)/fastroute.tcl BOUND_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
	  BOUND_SDC=$(G_TOP_SDC)/func.sdc BOUND_PORT_TOLERANCE=$(G_TOP_PORT_TOLERANCE) BOUND_LEFS='$(G_TOP_LEFS)' BOUND_DRC_REPORT=$(G_TOP_REPORTS)/5_2_route_bound_drc.rpt \
	  BOUND_ROUNDS=$(G_TOP_BOUND_ROUNDS) BOUND_SETUP_MARGIN=$(G_TOP_BOUND_SETUP_MARGIN) \
	  BOUND_HOLD_MARGIN=$(G_TOP_BOUND_HOLD_MARGIN) BOUND_PLAIN_HOLD_MARGIN=$(G_TOP_BOUND_PLAIN_HOLD_MARGIN) \
	  BOUND_TILE_HOLD_MARGIN=$(G_TOP_BOUND_TILE_HOLD_MARGIN) BOUND_FINAL_ROUNDS=$(G_TOP_BOUND_FINAL_ROUNDS) \
	  BOUND_PIN_SHAPES=$(G_TOP_RESULTS)/pin_shapes.txt \
	  BOUND_REPAIR_OPTIONS=$(CURDIR)/tools/bound_repair_options.tcl \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS) \
	    $(PNR) $(G_TOP_FLOW)/route_bound.tcl > $(G_TOP_LOGS)/5_2_route_bound.log \
	    || { tail -20 $(G_TOP_LOGS)/5_2_route_bound.log; exit 1; }; \
	  grep '^route bound' $(G_TOP_LOGS)/5_2_route_bound.log; \
	  $(ORFS_G_TOP) do-5_3_fillcell do-5_route do-5_route.sdc; \
	  echo "router: $$(grep -c 'violation type' $(G_TOP_REPORTS)/5_route_drc.rpt || true) markers left"; \
	  $(ORFS_G_TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report; \
	  $(call extract,$(G_TOP_LEFS),$(G_TOP_RESULTS)/6_final.def,$(G_TOP_RESULTS)/6_final_rcx.spef); \
	  $(call g_top_report,6_final,$(G_TOP_RESULTS)/6_final_rcx.spef,func shift); \
	  $(call g_top_image,6_final,routed))

# Vt recovery on the routed top, with the tiles as views, as on the tile;
# its database and every final view go to the final variant
G_TOP_FINAL := $(G_TOP)/orfs/results/asap7/sru/final
G_TOP_FINAL_REPORTS := $(G_TOP)/orfs/reports/asap7/sru/final
G_TOP_VT_PLAIN_MARGIN := 25
G_TOP_VT_BOUND_MARGIN := 3
G_TOP_VT_GUARD := 0.5

ORFS_G_TOP_FINAL = $(ORFS_G_TOP) FLOW_VARIANT=final

.PHONY: vt-1100

vt-1100: route-1100
	$(call stage,top1100_vt,$(STAMPS)/top1100_route flow/vt_recovery.tcl flow/coupling_spef.py eco/finish.tcl \
	    $(G_TOP_SDC)/func.sdc $(G_TOP_SDC)/port_reference.tcl,\
	  $(call corner_libs,SS) $(G_TOP_VT_PLAIN_MARGIN) $(G_TOP_VT_BOUND_MARGIN) $(G_TOP_VT_GUARD),\
	  mkdir -p $(G_TOP_FINAL) $(G_TOP_FINAL_REPORTS); \
	  python3 flow/coupling_spef.py --factor 2 $(G_TOP_RESULTS)/6_final_rcx.spef $(G_TOP_FINAL)/6_late.spef; \
	  python3 flow/coupling_spef.py --factor 0 $(G_TOP_RESULTS)/6_final_rcx.spef $(G_TOP_FINAL)/6_early.spef; \
	  VT_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_SS.lib' PORT_CORNER=SS \
	  VT_DB=$(G_TOP_RESULTS)/6_final.odb VT_SDC=$(G_TOP_SDC)/func.sdc \
	  VT_SPEF=$(G_TOP_RESULTS)/6_final_rcx.spef VT_SPEF_LATE=$(G_TOP_FINAL)/6_late.spef \
	  VT_SPEF_EARLY=$(G_TOP_FINAL)/6_early.spef VT_SETUP_UNCERTAINTY=30 \
	  VT_PLAIN_MARGIN=$(G_TOP_VT_PLAIN_MARGIN) VT_BOUND_MARGIN=$(G_TOP_VT_BOUND_MARGIN) VT_GUARD=$(G_TOP_VT_GUARD) \
	  VT_LIST=$(G_TOP_FINAL_REPORTS)/vt_returned.txt VT_OUT_DB=$(G_TOP_FINAL)/6_final.odb \
	    $(PNR) flow/vt_recovery.tcl > $(G_TOP_LOGS)/6_vt.log || { tail -20 $(G_TOP_LOGS)/6_vt.log; exit 1; }; \
	  grep '^vt recovery' $(G_TOP_LOGS)/6_vt.log; \
	  ECO_IN_DB=$(G_TOP_FINAL)/6_final.odb ECO_DEF=$(G_TOP_FINAL)/6_final.def ECO_NETLIST=$(G_TOP_FINAL)/6_final.v \
	    $(PNR) eco/finish.tcl > $(G_TOP_LOGS)/6_final_vt.log || { tail -20 $(G_TOP_LOGS)/6_final_vt.log; exit 1; }; \
	  cp $(G_TOP_RESULTS)/6_final.sdc $(G_TOP_FINAL)/6_final.sdc)

g_top_final_report = for mode in func shift; do \
                       REPORT_DB=$(G_TOP_FINAL)/6_final.odb REPORT_SDC=$(G_TOP_SDC)/$$mode.sdc REPORT_PORT_MODES=1 \
                       REPORT_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_SS.lib' \
                       REPORT_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(G_TILE_VIEWS)/sru_tile_FF.lib' \
                       REPORT_TILE_LIB_SS=$(G_TILE_VIEWS)/sru_tile_SS.lib REPORT_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
                       REPORT_PARASITICS=$(G_TOP_FINAL)/6_final_rcx.spef REPORT_FILE=$(G_TOP_FINAL_REPORTS)/6_final_$$mode.txt \
                       PLATFORM_DIR=$(PLATFORM_DIR) SRU_TILE_LATENCY_OFFSET=$(G_TOP_TILE_LATENCY_OFFSET) \
                       $(PNR) $(TOP_FLOW)/stage_report.tcl > $(G_TOP_LOGS)/6_final_vt_$$mode.log \
                       || { tail -20 $(G_TOP_LOGS)/6_final_vt_$$mode.log; exit 1; }; \
                       head -7 $(G_TOP_FINAL_REPORTS)/6_final_$$mode.txt; \
                     done

# Final GDS with the tile's cells once, extraction, timing of both modes and
# the picture
gds-1100: vt-1100
	$(call stage,top1100_gds,$(STAMPS)/top1100_vt $(G_TILE_VIEW_GDS) $(TOP_FLOW)/gds_dedupe.py flow/extract.tcl \
	    $(TOP_FLOW)/stage_report.tcl $(TOP_FLOW)/image.tcl,,\
	  mkdir -p $(G_TOP)/orfs/logs/asap7/sru/final; \
	  $(ORFS_G_TOP_FINAL) do-gds; \
	  klayout -zz -rd gds=$(G_TOP_FINAL)/6_final.gds -rd tile=$(G_TILE_VIEWS)/sru_tile.gds \
	    -r $(TOP_FLOW)/gds_dedupe.py; \
	  $(call extract,$(G_TOP_LEFS),$(G_TOP_FINAL)/6_final.def,$(G_TOP_FINAL)/6_final_rcx.spef); \
	  $(g_top_final_report); \
	  python3 flow/check_vt_mix.py $(G_TOP_FINAL)/6_final.def; \
	  SRU_LEFS='$(G_TOP_LEFS)' SRU_DEF=$(G_TOP_FINAL)/6_final.def SRU_IMAGE=$(G_TOP)/sru_1100_routed.png \
	  SRU_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(G_TOP_LOGS)/6_final_vt_image.log)

# Crosstalk bound of this layout on the flow's own extraction, which is the
# sign-off's, with the grade tile's signed-off netlist and parasitics
.PHONY: crosstalk-1100

crosstalk-1100:
	$(MAKE) --no-print-directory crosstalk-top CROSSTALK_DIR=$(CHECKS)/1100/crosstalk \
	  CROSSTALK_TOP_CONSTRAINTS=$(G_TOP_SDC) \
	  CROSSTALK_TOP_NETLIST=$(G_TOP_FINAL)/6_final.v \
	  CROSSTALK_TOP_SPEF_SS=$(G_TOP_FINAL)/6_final_rcx.spef CROSSTALK_TOP_SPEF_FF=$(G_TOP_FINAL)/6_final_rcx.spef \
	  CROSSTALK_TILE_NETLIST=build/signoff/sru_tile_1100/layout/final.v \
	  CROSSTALK_TILE_SPEF_SS=build/signoff/sru_tile_1100/parasitics/SS.spef \
	  CROSSTALK_TILE_SPEF_FF=build/signoff/sru_tile_1100/parasitics/FF.spef

# Whole sign-off of the top, after the grade tile's
G_TOP_SIGNOFF := signoff/sru_1100.toml signoff/sru_1100.limits.toml signoff/designs/sru_1100.json \
               $(wildcard signoff/pending) $(GRADE_TOP_SOURCES)

.PHONY: signoff-1100

signoff-1100: gds-1100
	$(call stage,top1100_signoff,$(STAMPS)/top1100_gds $(STAMPS)/tile1100_signoff $(G_TOP_SIGNOFF) \
	    $(sort $(wildcard $(GRADE_SRC)/tb/*.sv $(GRADE_SRC)/tb/models/*.sv)),,\
	  mkdir -p $(G_TOP_LOGS); \
	  signoff run signoff/sru_1100.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(G_TOP_LOGS)/signoff.log)

# The own checks of make signoff on this layout, with the grade tile's
# layout and views and this top's results and sign-off. The top's own power
# is held to release 1.5's scaled with the clock (5.544 mW x 1.1).
G_TOP_CHECK_VARS = TILE_RESULTS=$(G_TILE_FINAL) TOP_RESULTS=$(G_TOP_FINAL) \
                 TOP_CONSTRAINTS=$(G_TOP_SDC) FLAT_CONSTRAINTS=$(G_TOP_SDC) CROSSTALK_TOP_CONSTRAINTS=$(G_TOP_SDC) \
                 TOP_REPORTS=$(G_TOP_FINAL_REPORTS) TOP_LOGS=$(G_TOP_LOGS) \
                 TILE_SIGNOFF_NAME=sru_tile_1100 TOP_SIGNOFF_NAME=sru_1100 \
                 TILE_CONSTRAINTS=$(G_TILE_SDC_DIR) CROSSTALK_TILE_CONSTRAINTS=$(G_TILE_SDC_DIR) \
                 TILE_STITCH_LOG=$(G_TILE_LOGS)/3_1_place_gp_skip_io.log \
                 TOP_TILE_ROUTED=$(G_TILE_VIEWS) BOUNDARY_VIEWS=$(G_TILE_VIEWS) \
                 TOP_STITCH_LOG=$(G_TOP_ORFS_LOGS)/3_1_place_gp_skip_io.log \
                 CHECKS=$(CURDIR)/build/checks/1100 SCAN_UNCHAINED='spare_*' \
                 RELEASE_HOLD_COUNT='--hold-defs $(G_TOP_RESULTS)/5_1_grt.def $(G_TOP_FINAL)/6_final.def' \
                 RELEASE_TARGETS_ARGS='--own-power-mw 6.098 --hold-cells 1540' \
                 XCHECK_RTL='$(GRADE_TOP_SOURCES)' PENDING_PREFIX=1100-

.PHONY: g1100-check-%

g1100-check-%:
	$(MAKE) --no-print-directory $* $(G_TOP_CHECK_VARS)

# Spares of the grade's tile and top, on their final DEFs
.PHONY: check-spares-1100

check-spares-1100:
	@failed=0; \
	echo "tile:"; \
	python3 eco/check_spares.py --def $(G_TILE_FINAL)/6_final.def --radius $(TILE_SPARE_RADIUS) || failed=1; \
	echo "top:"; \
	python3 eco/check_spares.py --def $(G_TOP_FINAL)/6_final.def --radius $(TOP_SPARE_RADIUS) || failed=1; \
	test $$failed -eq 0

# Hand-off of the grade: its tile's layout, sign-off and views, and its
# top's, with the spare maps of both levels
G_HANDOFF := $(CURDIR)/build/handoff/sru_1100
G_TOP_HANDOFF_VARS = $(G_TOP_CHECK_VARS) HANDOFF_TILE_NAME=sru_tile_1100 HANDOFF_TOP_NAME=sru_1100 \
                   TOP_SDC=$(G_TOP_SDC)/flow.sdc HANDOFF_SDC_BY_CORNER=1 HANDOFF_TILE_SDC_BY_CORNER=1 \
                   HANDOFF_TILE_VIEW_DIR=$(G_TILE_VIEWS) HANDOFF=$(G_HANDOFF)
G_TOP_HANDOFF_EXTRA = cp $(G_TILE_VIEWS)/sru_tile_spares.csv $(G_HANDOFF)/sru_tile/sru_tile_spares.csv; \
                    python3 eco/spare_map.py $(G_TOP_FINAL)/6_final.def $(G_HANDOFF)/sru/sru_spares.csv

# Port reference: the mean clock arrival of the routed top, with the tiles
# as views and flat at each corner, and that of each repair's own session in
# its log, against the SDC's figures. G_PORT_REFERENCE_FIGURES names another
# set of figures to test.
G_PORT_REFERENCE_FIGURES ?= $(G_TOP_SDC)/port_reference.tcl
G_TOP_SIGNED := $(wildcard build/signoff/sru_1100/report.json)
G_TOP_FINAL_NETLIST := $(if $(G_TOP_SIGNED),build/signoff/sru_1100/layout/final.v,$(G_TOP_FINAL)/6_final.v)
g_top_final_spef = $(if $(G_TOP_SIGNED),build/signoff/sru_1100/parasitics/$(1).spef,$(G_TOP_FINAL)/6_final_rcx.spef)
G_TOP_REFERENCE_LOGS := $(G_TOP_ORFS_LOGS)/4_1_cts.log $(G_TOP_ORFS_LOGS)/5_1_grt.log $(G_TOP_LOGS)/5_2_route_bound.log

.PHONY: port-reference-1100

port-reference-1100:
	@mkdir -p $(CHECKS)/1100/port_reference
	@failed=0; \
	$(foreach corner,SS TT FF,$(foreach reading,views flat,\
	  REFERENCE_READING=$(reading) REFERENCE_CORNER=$(corner) \
	  REFERENCE_LIBS='$(call corner_libs,$(corner)) $(SRAM_LIBS) $(if $(filter views,$(reading)),$(G_TILE_VIEWS)/sru_tile_$(corner).lib)' \
	  REFERENCE_TOP_NETLIST=$(G_TOP_FINAL_NETLIST) REFERENCE_TOP_SPEF=$(call g_top_final_spef,$(corner)) \
	  REFERENCE_TILE_NETLIST=build/signoff/sru_tile_1100/layout/final.v \
	  REFERENCE_TILE_SPEF=build/signoff/sru_tile_1100/parasitics/$(corner).spef \
	  REFERENCE_SDC=$(G_TOP_SDC)/func.sdc REFERENCE_FIGURES=$(G_PORT_REFERENCE_FIGURES) \
	  REFERENCE_TOLERANCE=$(G_TOP_PORT_TOLERANCE) SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS) \
	    $(PNR) flow/check_port_reference.tcl > $(CHECKS)/1100/port_reference/$(reading)_$(corner).log || failed=1; \
	  grep '^port reference\|^Error' $(CHECKS)/1100/port_reference/$(reading)_$(corner).log || failed=1;)) \
	lines=$$(cat $(G_TOP_REFERENCE_LOGS) | grep -c '^port reference'); \
	grep -h '^port reference.*FAIL' $(G_TOP_REFERENCE_LOGS) && failed=1; \
	echo "port reference: $$lines lines in the repairs' logs, 16 expected"; \
	test $$lines -eq 16 || failed=1; \
	test $$failed -eq 0 && echo "port reference: passed" || { echo "port reference: FAIL"; exit 1; }

# Constraints and taps of the placed top, as CI holds the 1.0 GHz top
.PHONY: early-1100

early-1100: place-1100
	signoff run signoff/sru_1100.toml --early $(G_TOP_RESULTS)/3_place.def
