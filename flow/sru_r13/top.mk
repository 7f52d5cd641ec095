# Top of release 1.3: release 1.2's netlist and tile, laid out anew on
# release 1.1's outline, ports and pins
# Included from the Makefile after the ECOs' targets, whose changed netlist
# and tile views it takes.

R13_TOP := $(CURDIR)/build/sru_r13
R13_FLOW := flow/sru_r13
R13_CONFIG := $(CURDIR)/$(R13_FLOW)/config.mk
R13_RESULTS := $(R13_TOP)/orfs/results/asap7/sru/base
R13_REPORTS := $(R13_TOP)/orfs/reports/asap7/sru/base
R13_LOGS := $(R13_TOP)/logs
R13_ORFS_LOGS := $(R13_TOP)/orfs/logs/asap7/sru/base
R13_NETLIST := $(ECO_TOP)/synth/sru.v
R13_LEFS := $(ECO_TOP_LEFS)
R13_TIMING_LIBS := $(SS_LIBS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib

# The tile's views end their latest clock path at a spare flop, 37.8 ps at SS
# after the tile's latest register, and the tree balances against the
# register (specification, Release 1.3).
R13_TILE_LATENCY_OFFSET := -37.8
R13_CLOCK_SPACING := 3

# Hold margin of the repair on global routes, and the repair after routing
# against the crosstalk bound: rounds and margins, then the plain hold
# margin, all in ps
R13_GRT_HOLD_MARGIN := 15
R13_BOUND_ROUNDS := 3
R13_BOUND_SETUP_MARGIN := 10
R13_BOUND_HOLD_MARGIN := 10
R13_BOUND_PLAIN_HOLD_MARGIN := 7
R13_BOUND_PORT_HOLD_MARGIN := 20

R13_FLOORPLAN := $(TOP_FLOORPLAN) $(R13_FLOW)/config.mk
R13_PLACE := $(TOP_PLACE) $(TOP_RESULTS)/3_2_place_iop.tcl $(R13_FLOW)/pins.tcl $(R13_FLOW)/global_place.tcl $(R13_FLOW)/place_groups.tcl $(R13_FLOW)/place_spares.tcl $(R13_FLOW)/spares.tcl eco/spares.tcl
R13_CTS := $(TOP_CTS) $(R13_FLOW)/clock_trunk.tcl
R13_ROUTE := $(TOP_ROUTE) $(R13_FLOW)/global_route.tcl $(R13_FLOW)/route_bound.tcl tools/bound_repair_options.tcl $(R13_FLOW)/pin_shapes.py $(TOP_RESULTS)/3_place.def constraints/sru/func.sdc

floorplan-r13 place-r13 cts-r13 route-r13 gds-r13: private NUM_CORES := $(TOP_THREADS)

ORFS_R13 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(R13_CONFIG) SRU_BUILD=$(R13_TOP) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
           SYNTH_NETLIST_FILES=$(R13_NETLIST) SRU_LAYOUT_SDC=$(CURDIR)/$(TOP_SDC) \
           SRU_TILE_LEF=$(ECO_TILE_VIEWS)/sru_tile.lef SRU_TILE_LIB_SS=$(ECO_TILE_VIEWS)/sru_tile_SS.lib \
           SRU_TILE_LIB_FF=$(ECO_TILE_VIEWS)/sru_tile_FF.lib SRU_TILE_GDS=$(ECO_TILE_VIEWS)/sru_tile.gds \
           SRU_TILE_LATENCY_OFFSET=$(R13_TILE_LATENCY_OFFSET) SRU_CLOCK_SPACING=$(R13_CLOCK_SPACING) \
           SRU_PIN_PLACEMENT=$(TOP_RESULTS)/3_2_place_iop.tcl SPARES_RADIUS=$(TOP_SPARE_RADIUS) SRU_GRT_HOLD_MARGIN=$(R13_GRT_HOLD_MARGIN) \
           DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(TOP_THREADS)

r13_def = SRU_ODB=$(R13_RESULTS)/$(1).odb SRU_DEF=$(R13_RESULTS)/$(1).def \
          $(PNR) $(TOP_FLOW)/write_def.tcl > $(R13_LOGS)/$(1).def.log

r13_report = for mode in $(3); do \
               REPORT_DB=$(R13_RESULTS)/$(1).odb REPORT_SDC=constraints/sru/$$mode.sdc \
               REPORT_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
               REPORT_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_FF.lib' \
               REPORT_TILE_LIB_SS=$(ECO_TILE_VIEWS)/sru_tile_SS.lib REPORT_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
               REPORT_PARASITICS=$(2) REPORT_FILE=$(R13_REPORTS)/$(1)_$$mode.txt PLATFORM_DIR=$(PLATFORM_DIR) \
               SRU_TILE_LATENCY_OFFSET=$(R13_TILE_LATENCY_OFFSET) \
               $(PNR) $(TOP_FLOW)/stage_report.tcl > $(R13_LOGS)/$(1)_$$mode.log \
               || { tail -20 $(R13_LOGS)/$(1)_$$mode.log; exit 1; }; \
               head -7 $(R13_REPORTS)/$(1)_$$mode.txt; \
             done

r13_image = SRU_LEFS='$(R13_LEFS)' SRU_DEF=$(R13_RESULTS)/$(1).def SRU_IMAGE=$(R13_TOP)/sru_$(2).png \
            SRU_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
            openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(R13_LOGS)/$(1)_image.log

.PHONY: floorplan-r13 place-r13 check-r13-floorplan cts-r13 route-r13 gds-r13

floorplan-r13: eco-synth-top eco-tile-views
	$(call stage,r13_floorplan,$(STAMPS)/eco_top_synth $(R13_NETLIST) $(ECO_TILE_VIEWS)/sru_tile.lef \
	    $(ECO_TILE_VIEWS)/sru_tile_SS.lib $(ECO_TILE_VIEWS)/sru_tile_FF.lib $(ECO_TILE_VIEWS)/sru_tile.gds \
	    $(TOP_SDC) $(R13_FLOORPLAN),\
	  $(LAYOUT_DONT_USE) $(OPENROAD_EXE),\
	  rm -rf $(R13_TOP)/orfs; mkdir -p $(R13_LOGS); \
	  python3 $(TOP_FLOW)/outline.py --config $(TOP_FLOW)/config.mk --tile-config flow/sru_tile/config.mk \
	    $(ECO_TILE_VIEWS)/sru_tile.lef $(R13_TOP)/floorplan; \
	  $(ORFS_R13) do-yosys; \
	  $(ORFS_R13) do-1_synth; \
	  $(ORFS_R13) do-floorplan; \
	  $(call r13_def,2_floorplan))

place-r13: floorplan-r13 place-top
	$(call stage,r13_place,$(STAMPS)/r13_floorplan $(R13_PLACE),,\
	  $(ORFS_R13) do-place; \
	  $(call r13_def,3_place); \
	  for sdc in $(TOP_SDC) $(TOP_MODE_SDC); do \
	    CHECK_DB=$(R13_RESULTS)/3_place.odb CHECK_LIBS='$(R13_TIMING_LIBS)' CHECK_SDC=$$sdc CHECK_ENDPOINTS=1 \
	    $(PNR) flow/check_sdc.tcl > $(R13_LOGS)/3_place.$$(basename $$sdc .sdc).check.log \
	    || { tail -20 $(R13_LOGS)/3_place.$$(basename $$sdc .sdc).check.log; exit 1; }; \
	  done; \
	  $(call r13_image,3_place,placed))

check-r13-floorplan: place-r13
	python3 flow/check_top_floorplan.py --def $(R13_RESULTS)/3_place.def \
	  --config $(TOP_FLOW)/config.mk $(foreach lef,$(R13_LEFS),--lef $(lef))

cts-r13: place-r13
	$(call stage,r13_cts,$(STAMPS)/r13_place $(R13_CTS),,\
	  $(ORFS_R13) do-cts; \
	  $(call r13_def,4_cts); \
	  grep -h "clock trunk:\|clock balance: [0-9]" $(R13_ORFS_LOGS)/4_1_cts.log; \
	  $(call r13_report,4_cts,placement,func))

route-r13: cts-r13
	$(call stage,r13_route,$(STAMPS)/r13_cts $(R13_ROUTE),,\
	  rm -f $(R13_REPORTS)/congestion*.rpt; \
	  $(ORFS_R13) do-5_1_grt; \
	  python3 flow/check_congestion.py --log $(R13_ORFS_LOGS)/5_1_grt.log --reports $(R13_REPORTS) \
	    --final-route 'full global route'; \
	  $(call r13_def,5_1_grt); \
	  $(call r13_report,5_1_grt,global_routing,func); \
	  $(ORFS_R13) do-5_2_route; \
	  cp $(R13_RESULTS)/5_2_route.odb $(R13_RESULTS)/5_2_route_plain.odb; \
	  python3 $(R13_FLOW)/pin_shapes.py $(TOP_RESULTS)/3_place.def $(R13_RESULTS)/pin_shapes.txt; \
	  BOUND_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
	  BOUND_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_FF.lib' \
	  BOUND_IN_DB=$(R13_RESULTS)/5_2_route_plain.odb BOUND_OUT_DB=$(R13_RESULTS)/5_2_route.odb \
	  BOUND_ROUTING_LAYERS=$(TOP_FLOW)/fastroute.tcl BOUND_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
	  BOUND_SDC=constraints/sru/func.sdc BOUND_LEFS='$(R13_LEFS)' BOUND_DRC_REPORT=$(R13_REPORTS)/5_2_route_bound_drc.rpt \
	  BOUND_ROUNDS=$(R13_BOUND_ROUNDS) BOUND_SETUP_MARGIN=$(R13_BOUND_SETUP_MARGIN) \
	  BOUND_HOLD_MARGIN=$(R13_BOUND_HOLD_MARGIN) BOUND_PLAIN_HOLD_MARGIN=$(R13_BOUND_PLAIN_HOLD_MARGIN) \
	  BOUND_PORT_HOLD_MARGIN=$(R13_BOUND_PORT_HOLD_MARGIN) BOUND_PIN_SHAPES=$(R13_RESULTS)/pin_shapes.txt \
	  BOUND_REPAIR_OPTIONS=$(CURDIR)/tools/bound_repair_options.tcl \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS) \
	    $(PNR) $(R13_FLOW)/route_bound.tcl > $(R13_LOGS)/5_2_route_bound.log \
	    || { tail -20 $(R13_LOGS)/5_2_route_bound.log; exit 1; }; \
	  grep '^route bound' $(R13_LOGS)/5_2_route_bound.log; \
	  $(ORFS_R13) do-5_3_fillcell do-5_route do-5_route.sdc; \
	  echo "router: $$(grep -c 'violation type' $(R13_REPORTS)/5_route_drc.rpt || true) markers left"; \
	  $(ORFS_R13) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report; \
	  $(call extract,$(R13_LEFS),$(R13_RESULTS)/6_final.def,$(R13_RESULTS)/6_final_rcx.spef); \
	  $(call r13_report,6_final,$(R13_RESULTS)/6_final_rcx.spef,func shift); \
	  $(call r13_image,6_final,routed))

gds-r13: route-r13
	$(call stage,r13_gds,$(STAMPS)/r13_route $(ECO_TILE_VIEWS)/sru_tile.gds $(TOP_FLOW)/gds_dedupe.py,,\
	  $(ORFS_R13) do-gds; \
	  klayout -zz -rd gds=$(R13_RESULTS)/6_final.gds -rd tile=$(ECO_TILE_VIEWS)/sru_tile.gds \
	    -r $(TOP_FLOW)/gds_dedupe.py; \
	  ls -l $(R13_RESULTS)/6_final.gds)

# Crosstalk bound of this layout on the flow's own extraction, which is the
# sign-off's, with the tile ECO's signed-off netlist and parasitics
.PHONY: crosstalk-r13

crosstalk-r13:
	$(MAKE) --no-print-directory crosstalk-top CROSSTALK_DIR=$(CHECKS)/r13/crosstalk \
	  CROSSTALK_TOP_NETLIST=$(R13_RESULTS)/6_final.v \
	  CROSSTALK_TOP_SPEF_SS=$(R13_RESULTS)/6_final_rcx.spef CROSSTALK_TOP_SPEF_FF=$(R13_RESULTS)/6_final_rcx.spef \
	  CROSSTALK_TILE_NETLIST=build/signoff/sru_tile_eco/layout/final.v \
	  CROSSTALK_TILE_SPEF_SS=build/signoff/sru_tile_eco/parasitics/SS.spef \
	  CROSSTALK_TILE_SPEF_FF=build/signoff/sru_tile_eco/parasitics/FF.spef

# Whole sign-off of the top, after the tile ECO's
R13_SIGNOFF := signoff/sru_r13.toml signoff/sru.limits.toml signoff/designs/sru_eco.json \
               $(wildcard signoff/pending) $(ECO_TOP_SOURCES)

.PHONY: signoff-r13

signoff-r13: gds-r13
	$(call stage,r13_signoff,$(STAMPS)/r13_gds $(STAMPS)/eco_tile_signoff $(R13_SIGNOFF) \
	    $(sort $(wildcard $(ECO_SRC)/tb/*.sv $(ECO_SRC)/tb/models/*.sv)),,\
	  mkdir -p $(R13_LOGS); \
	  signoff run signoff/sru_r13.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(R13_LOGS)/signoff.log)

# The own checks of make signoff on this layout, as on the ECOs', with the
# tile ECO's layout and views and this top's results and sign-off
R13_CHECK_VARS = TILE_RESULTS=$(ECO_TILE_RESULTS) TOP_RESULTS=$(R13_RESULTS) \
                 TOP_REPORTS=$(R13_REPORTS) TOP_LOGS=$(R13_LOGS) \
                 TILE_SIGNOFF_NAME=sru_tile_eco TOP_SIGNOFF_NAME=sru_r13 \
                 TOP_TILE_ROUTED=$(ECO_TILE_VIEWS) BOUNDARY_VIEWS=$(ECO_TILE_VIEWS) \
                 TOP_STITCH_LOG=$(R13_ORFS_LOGS)/3_1_place_gp_skip_io.log \
                 CHECKS=$(CURDIR)/build/checks/r13 SCAN_UNCHAINED='spare_*' \
                 RELEASE_HOLD_COUNT='--hold-defs $(R13_RESULTS)/5_1_grt.def $(R13_RESULTS)/6_final.def' \
                 RELEASE_TARGETS_ARGS='--release-own-power-mw 5.25' XCHECK_RTL='$(ECO_TOP_SOURCES)'

.PHONY: r13-check-%

r13-check-%:
	$(MAKE) --no-print-directory $* $(R13_CHECK_VARS)

# Spares of the tile ECO and of this top, on their final DEFs
.PHONY: check-spares-r13

check-spares-r13:
	@failed=0; \
	echo "tile:"; \
	python3 eco/check_spares.py --def $(ECO_TILE_RESULTS)/6_final.def --radius $(TILE_SPARE_RADIUS) || failed=1; \
	echo "top:"; \
	python3 eco/check_spares.py --def $(R13_RESULTS)/6_final.def --radius $(TOP_SPARE_RADIUS) || failed=1; \
	test $$failed -eq 0

# Hand-off of release 1.3: the tile ECO's layout, sign-off and views, and
# this top's, with the spare maps of both levels
R13_HANDOFF_VARS = $(R13_CHECK_VARS) HANDOFF_TILE_NAME=sru_tile_eco HANDOFF_TOP_NAME=sru_r13 \
                   HANDOFF_TILE_VIEW_DIR=$(ECO_TILE_VIEWS)
R13_HANDOFF_EXTRA = cp $(ECO_TILE_VIEWS)/sru_tile_spares.csv $(HANDOFF)/sru_tile/sru_tile_spares.csv; \
                    python3 eco/spare_map.py $(R13_RESULTS)/6_final.def $(HANDOFF)/sru/sru_spares.csv
