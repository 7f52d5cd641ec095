# Top of release 1.4: release 1.3's layout method, with the ports timed
# from the 1.4 SDC's figures at each corner
# Included from the Makefile after release 1.3's top, whose hooks it shares.

R14_TOP := $(CURDIR)/build/sru_r14
R14_SDC := constraints/sru_1_4
R14_FLOW := flow/sru_r14
R14_CONFIG := $(CURDIR)/$(R14_FLOW)/config.mk
R14_RESULTS := $(R14_TOP)/orfs/results/asap7/sru/base
R14_REPORTS := $(R14_TOP)/orfs/reports/asap7/sru/base
R14_LOGS := $(R14_TOP)/logs
R14_ORFS_LOGS := $(R14_TOP)/orfs/logs/asap7/sru/base
R14_NETLIST := $(ECO_TOP)/synth/sru.v
R14_LEFS := $(ECO_TOP_LEFS)
R14_TIMING_LIBS := $(SS_LIBS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib

# The tile's views end their latest clock path at a spare flop, 37.8 ps at SS
# after the tile's latest register, and the tree balances against the
# register (specification, Release 1.3).
R14_TILE_LATENCY_OFFSET := -37.8
R14_CLOCK_SPACING := 3

# Hold margin of the repair on global routes, and the repair after routing
# against the crosstalk bound: rounds and margins, then the plain hold
# margin, all in ps
R14_TREE_HOLD_MARGIN := 0
R14_GRT_HOLD_MARGIN := 7
R14_GRT_WIDE_HOLD := 0
R14_BOUND_ROUNDS := 3
R14_BOUND_SETUP_MARGIN := 10
R14_BOUND_HOLD_MARGIN := 2
R14_BOUND_TILE_HOLD_MARGIN := 7
R14_BOUND_FINAL_ROUNDS := 2
R14_BOUND_PLAIN_HOLD_MARGIN := 7

# Power: share of paths whose slack the repair after the tree gives to
# power (0 for none), and the tile clock drivers' cell
R14_RECOVER_POWER := 0
R14_TILE_DRIVER := BUFx6f_ASAP7_75t_L
R14_LEAF_SPACING := 0

# The ports' reference figures against each session's mean clock arrival:
# the tolerance on estimated wires (tree, global routes) and on extraction
R14_PORT_TOLERANCE_ESTIMATE := 5
R14_PORT_TOLERANCE := 1

R14_FLOORPLAN := $(TOP_FLOORPLAN) $(R14_FLOW)/config.mk
R14_PLACE := $(TOP_PLACE) $(TOP_RESULTS)/3_2_place_iop.tcl $(R13_FLOW)/pins.tcl $(R13_FLOW)/global_place.tcl $(R13_FLOW)/place_groups.tcl $(R13_FLOW)/place_spares.tcl $(R13_FLOW)/spares.tcl eco/spares.tcl
R14_CTS := $(TOP_CTS) tools/bound_repair_options.tcl $(R13_FLOW)/clock_trunk.tcl $(R14_FLOW)/clock_trunk.tcl $(R14_FLOW)/cts_repair.tcl flow/port_modes.tcl $(R14_SDC)/flow.sdc
R14_ROUTE := $(TOP_ROUTE) $(R14_FLOW)/global_route.tcl $(R14_FLOW)/route_bound.tcl tools/bound_repair_options.tcl $(R13_FLOW)/pin_shapes.py $(TOP_RESULTS)/3_place.def $(R14_SDC)/func.sdc $(R14_SDC)/port_reference.tcl flow/port_modes.tcl

floorplan-r14 place-r14 cts-r14 route-r14 gds-r14: private NUM_CORES := $(TOP_THREADS)

ORFS_R14 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(R14_CONFIG) SRU_BUILD=$(R14_TOP) SDC_FILE=$(CURDIR)/$(R14_SDC)/flow.sdc \
           SYNTH_NETLIST_FILES=$(R14_NETLIST) SRU_LAYOUT_SDC=$(CURDIR)/$(R14_SDC)/flow.sdc \
           SRU_PORT_TOLERANCE_ESTIMATE=$(R14_PORT_TOLERANCE_ESTIMATE) SRU_RECOVER_POWER=$(R14_RECOVER_POWER) \
           SRU_TILE_DRIVER=$(R14_TILE_DRIVER) SRU_LEAF_SPACING=$(R14_LEAF_SPACING) \
           SRU_TILE_LEF=$(ECO_TILE_VIEWS)/sru_tile.lef SRU_TILE_LIB_SS=$(ECO_TILE_VIEWS)/sru_tile_SS.lib \
           SRU_TILE_LIB_FF=$(ECO_TILE_VIEWS)/sru_tile_FF.lib SRU_TILE_GDS=$(ECO_TILE_VIEWS)/sru_tile.gds \
           SRU_TILE_LATENCY_OFFSET=$(R14_TILE_LATENCY_OFFSET) SRU_CLOCK_SPACING=$(R14_CLOCK_SPACING) \
           SRU_PIN_PLACEMENT=$(TOP_RESULTS)/3_2_place_iop.tcl SPARES_RADIUS=$(TOP_SPARE_RADIUS) SRU_GRT_HOLD_MARGIN=$(R14_GRT_HOLD_MARGIN) \
           SRU_GRT_WIDE_HOLD=$(R14_GRT_WIDE_HOLD) HOLD_SLACK_MARGIN=$(R14_TREE_HOLD_MARGIN) \
           SRU_REPAIR_OPTIONS=$(CURDIR)/tools/bound_repair_options.tcl \
           DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(TOP_THREADS)

r14_def = SRU_ODB=$(R14_RESULTS)/$(1).odb SRU_DEF=$(R14_RESULTS)/$(1).def \
          $(PNR) $(TOP_FLOW)/write_def.tcl > $(R14_LOGS)/$(1).def.log

r14_report = for mode in $(3); do \
               REPORT_DB=$(R14_RESULTS)/$(1).odb REPORT_SDC=$(R14_SDC)/$$mode.sdc REPORT_PORT_MODES=1 \
               REPORT_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
               REPORT_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_FF.lib' \
               REPORT_TILE_LIB_SS=$(ECO_TILE_VIEWS)/sru_tile_SS.lib REPORT_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
               REPORT_PARASITICS=$(2) REPORT_FILE=$(R14_REPORTS)/$(1)_$$mode.txt PLATFORM_DIR=$(PLATFORM_DIR) \
               SRU_TILE_LATENCY_OFFSET=$(R14_TILE_LATENCY_OFFSET) \
               $(PNR) $(TOP_FLOW)/stage_report.tcl > $(R14_LOGS)/$(1)_$$mode.log \
               || { tail -20 $(R14_LOGS)/$(1)_$$mode.log; exit 1; }; \
               head -7 $(R14_REPORTS)/$(1)_$$mode.txt; \
             done

r14_image = SRU_LEFS='$(R14_LEFS)' SRU_DEF=$(R14_RESULTS)/$(1).def SRU_IMAGE=$(R14_TOP)/sru_$(2).png \
            SRU_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
            openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(R14_LOGS)/$(1)_image.log

.PHONY: floorplan-r14 place-r14 check-r14-floorplan cts-r14 route-r14 gds-r14

floorplan-r14: eco-synth-top eco-tile-views
	$(call stage,r14_floorplan,$(STAMPS)/eco_top_synth $(R14_NETLIST) $(ECO_TILE_VIEWS)/sru_tile.lef \
	    $(ECO_TILE_VIEWS)/sru_tile_SS.lib $(ECO_TILE_VIEWS)/sru_tile_FF.lib $(ECO_TILE_VIEWS)/sru_tile.gds \
	    $(R14_SDC)/flow.sdc $(R14_SDC)/port_reference.tcl $(R14_FLOORPLAN),\
	  $(LAYOUT_DONT_USE) $(OPENROAD_EXE),\
	  rm -rf $(R14_TOP)/orfs; mkdir -p $(R14_LOGS); \
	  python3 $(TOP_FLOW)/outline.py --config $(TOP_FLOW)/config.mk --tile-config flow/sru_tile/config.mk \
	    $(ECO_TILE_VIEWS)/sru_tile.lef $(R14_TOP)/floorplan; \
	  mkdir -p $(R14_RESULTS); cp $(R14_SDC)/port_reference.tcl $(R14_RESULTS)/; \
	  $(ORFS_R14) do-yosys; \
	  $(ORFS_R14) do-1_synth; \
	  $(ORFS_R14) do-floorplan; \
	  $(call r14_def,2_floorplan))

place-r14: floorplan-r14 place-top
	$(call stage,r14_place,$(STAMPS)/r14_floorplan $(R14_PLACE),,\
	  $(ORFS_R14) do-place; \
	  $(call r14_def,3_place); \
	  for sdc in $(R14_SDC)/flow.sdc $(R14_SDC)/func.sdc $(R14_SDC)/shift.sdc; do \
	    CHECK_DB=$(R14_RESULTS)/3_place.odb CHECK_LIBS='$(R14_TIMING_LIBS)' CHECK_SDC=$$sdc CHECK_ENDPOINTS=1 \
	    $(PNR) flow/check_sdc.tcl > $(R14_LOGS)/3_place.$$(basename $$sdc .sdc).check.log \
	    || { tail -20 $(R14_LOGS)/3_place.$$(basename $$sdc .sdc).check.log; exit 1; }; \
	  done; \
	  $(call r14_image,3_place,placed))

check-r14-floorplan: place-r14
	python3 flow/check_top_floorplan.py --def $(R14_RESULTS)/3_place.def \
	  --config $(TOP_FLOW)/config.mk $(foreach lef,$(R14_LEFS),--lef $(lef))

cts-r14: place-r14
	$(call stage,r14_cts,$(STAMPS)/r14_place $(R14_CTS),,\
	  $(ORFS_R14) do-cts; \
	  $(call r14_def,4_cts); \
	  grep -h "clock trunk:\|clock balance: [0-9]" $(R14_ORFS_LOGS)/4_1_cts.log; \
	  $(call r14_report,4_cts,placement,func))

route-r14: cts-r14
	$(call stage,r14_route,$(STAMPS)/r14_cts $(R14_ROUTE),,\
	  rm -f $(R14_REPORTS)/congestion*.rpt; \
	  $(ORFS_R14) do-5_1_grt; \
	  python3 flow/check_congestion.py --log $(R14_ORFS_LOGS)/5_1_grt.log --reports $(R14_REPORTS) \
	    --final-route 'full global route'; \
	  $(call r14_def,5_1_grt); \
	  $(call r14_report,5_1_grt,global_routing,func); \
	  $(ORFS_R14) do-5_2_route; \
	  cp $(R14_RESULTS)/5_2_route.odb $(R14_RESULTS)/5_2_route_plain.odb; \
	  python3 $(R13_FLOW)/pin_shapes.py $(TOP_RESULTS)/3_place.def $(R14_RESULTS)/pin_shapes.txt; \
	  BOUND_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
	  BOUND_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_FF.lib' \
	  BOUND_IN_DB=$(R14_RESULTS)/5_2_route_plain.odb BOUND_OUT_DB=$(R14_RESULTS)/5_2_route.odb \
	  BOUND_ROUTING_LAYERS=$(TOP_FLOW)/fastroute.tcl BOUND_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
	  BOUND_SDC=$(R14_SDC)/func.sdc BOUND_PORT_TOLERANCE=$(R14_PORT_TOLERANCE) BOUND_LEFS='$(R14_LEFS)' BOUND_DRC_REPORT=$(R14_REPORTS)/5_2_route_bound_drc.rpt \
	  BOUND_ROUNDS=$(R14_BOUND_ROUNDS) BOUND_SETUP_MARGIN=$(R14_BOUND_SETUP_MARGIN) \
	  BOUND_HOLD_MARGIN=$(R14_BOUND_HOLD_MARGIN) BOUND_PLAIN_HOLD_MARGIN=$(R14_BOUND_PLAIN_HOLD_MARGIN) \
	  BOUND_TILE_HOLD_MARGIN=$(R14_BOUND_TILE_HOLD_MARGIN) BOUND_FINAL_ROUNDS=$(R14_BOUND_FINAL_ROUNDS) \
	  BOUND_PIN_SHAPES=$(R14_RESULTS)/pin_shapes.txt \
	  BOUND_REPAIR_OPTIONS=$(CURDIR)/tools/bound_repair_options.tcl \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS) \
	    $(PNR) $(R14_FLOW)/route_bound.tcl > $(R14_LOGS)/5_2_route_bound.log \
	    || { tail -20 $(R14_LOGS)/5_2_route_bound.log; exit 1; }; \
	  grep '^route bound' $(R14_LOGS)/5_2_route_bound.log; \
	  $(ORFS_R14) do-5_3_fillcell do-5_route do-5_route.sdc; \
	  echo "router: $$(grep -c 'violation type' $(R14_REPORTS)/5_route_drc.rpt || true) markers left"; \
	  $(ORFS_R14) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report; \
	  $(call extract,$(R14_LEFS),$(R14_RESULTS)/6_final.def,$(R14_RESULTS)/6_final_rcx.spef); \
	  $(call r14_report,6_final,$(R14_RESULTS)/6_final_rcx.spef,func shift); \
	  $(call r14_image,6_final,routed))

gds-r14: route-r14
	$(call stage,r14_gds,$(STAMPS)/r14_route $(ECO_TILE_VIEWS)/sru_tile.gds $(TOP_FLOW)/gds_dedupe.py,,\
	  $(ORFS_R14) do-gds; \
	  klayout -zz -rd gds=$(R14_RESULTS)/6_final.gds -rd tile=$(ECO_TILE_VIEWS)/sru_tile.gds \
	    -r $(TOP_FLOW)/gds_dedupe.py; \
	  ls -l $(R14_RESULTS)/6_final.gds)

# Crosstalk bound of this layout on the flow's own extraction, which is the
# sign-off's, with the tile ECO's signed-off netlist and parasitics
.PHONY: crosstalk-r14

crosstalk-r14:
	$(MAKE) --no-print-directory crosstalk-top CROSSTALK_DIR=$(CHECKS)/r14/crosstalk \
	  CROSSTALK_TOP_CONSTRAINTS=$(R14_SDC) \
	  CROSSTALK_TOP_NETLIST=$(R14_RESULTS)/6_final.v \
	  CROSSTALK_TOP_SPEF_SS=$(R14_RESULTS)/6_final_rcx.spef CROSSTALK_TOP_SPEF_FF=$(R14_RESULTS)/6_final_rcx.spef \
	  CROSSTALK_TILE_NETLIST=build/signoff/sru_tile_eco/layout/final.v \
	  CROSSTALK_TILE_SPEF_SS=build/signoff/sru_tile_eco/parasitics/SS.spef \
	  CROSSTALK_TILE_SPEF_FF=build/signoff/sru_tile_eco/parasitics/FF.spef

# Whole sign-off of the top, after the tile ECO's
R14_SIGNOFF := signoff/sru_r14.toml signoff/sru.limits.toml signoff/designs/sru_r14.json \
               $(wildcard signoff/pending) $(ECO_TOP_SOURCES)

.PHONY: signoff-r14

signoff-r14: gds-r14
	$(call stage,r14_signoff,$(STAMPS)/r14_gds $(STAMPS)/eco_tile_signoff $(R14_SIGNOFF) \
	    $(sort $(wildcard $(ECO_SRC)/tb/*.sv $(ECO_SRC)/tb/models/*.sv)),,\
	  mkdir -p $(R14_LOGS); \
	  signoff run signoff/sru_r14.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(R14_LOGS)/signoff.log)

# The own checks of make signoff on this layout, as on the ECOs', with the
# tile ECO's layout and views and this top's results and sign-off
R14_CHECK_VARS = TILE_RESULTS=$(ECO_TILE_RESULTS) TOP_RESULTS=$(R14_RESULTS) \
                 TOP_CONSTRAINTS=$(R14_SDC) FLAT_CONSTRAINTS=$(R14_SDC) CROSSTALK_TOP_CONSTRAINTS=$(R14_SDC) \
                 TOP_REPORTS=$(R14_REPORTS) TOP_LOGS=$(R14_LOGS) \
                 TILE_SIGNOFF_NAME=sru_tile_eco TOP_SIGNOFF_NAME=sru_r14 \
                 TOP_TILE_ROUTED=$(ECO_TILE_VIEWS) BOUNDARY_VIEWS=$(ECO_TILE_VIEWS) \
                 TOP_STITCH_LOG=$(R14_ORFS_LOGS)/3_1_place_gp_skip_io.log \
                 CHECKS=$(CURDIR)/build/checks/r14 SCAN_UNCHAINED='spare_*' \
                 RELEASE_HOLD_COUNT='--hold-defs $(R14_RESULTS)/5_1_grt.def $(R14_RESULTS)/6_final.def' \
                 RELEASE_TARGETS_ARGS='--release-own-power-mw 5.079 --own-power-ceiling-mw 5.25 --hold-cells 1540' \
                 XCHECK_RTL='$(ECO_TOP_SOURCES)'

.PHONY: r14-check-%

r14-check-%:
	$(MAKE) --no-print-directory $* $(R14_CHECK_VARS)

# Spares of the tile ECO and of this top, on their final DEFs
.PHONY: check-spares-r14

check-spares-r14:
	@failed=0; \
	echo "tile:"; \
	python3 eco/check_spares.py --def $(ECO_TILE_RESULTS)/6_final.def --radius $(TILE_SPARE_RADIUS) || failed=1; \
	echo "top:"; \
	python3 eco/check_spares.py --def $(R14_RESULTS)/6_final.def --radius $(TOP_SPARE_RADIUS) || failed=1; \
	test $$failed -eq 0

# Hand-off of release 1.4: the tile ECO's layout, sign-off and views, and
# this top's, with the spare maps of both levels
R14_HANDOFF_VARS = $(R14_CHECK_VARS) HANDOFF_TILE_NAME=sru_tile_eco HANDOFF_TOP_NAME=sru_r14 \
                   TOP_SDC=$(R14_SDC)/flow.sdc HANDOFF_SDC_BY_CORNER=1 \
                   HANDOFF_TILE_VIEW_DIR=$(ECO_TILE_VIEWS)
R14_HANDOFF_EXTRA = cp $(ECO_TILE_VIEWS)/sru_tile_spares.csv $(HANDOFF)/sru_tile/sru_tile_spares.csv; \
                    python3 eco/spare_map.py $(R14_RESULTS)/6_final.def $(HANDOFF)/sru/sru_spares.csv

# Port reference: the mean clock arrival of the routed top, with the tiles
# as views and flat at each corner, and that of each repair's own session in
# its log, against the SDC's figures. PORT_REFERENCE_FIGURES names another
# set of figures to test.
PORT_REFERENCE_FIGURES ?= $(R14_SDC)/port_reference.tcl
R14_SIGNED := $(wildcard build/signoff/sru_r14/report.json)
R14_FINAL_NETLIST := $(if $(R14_SIGNED),build/signoff/sru_r14/layout/final.v,$(R14_RESULTS)/6_final.v)
r14_final_spef = $(if $(R14_SIGNED),build/signoff/sru_r14/parasitics/$(1).spef,$(R14_RESULTS)/6_final_rcx.spef)
R14_REFERENCE_LOGS := $(R14_ORFS_LOGS)/4_1_cts.log $(R14_ORFS_LOGS)/5_1_grt.log $(R14_LOGS)/5_2_route_bound.log

.PHONY: port-reference-r14

port-reference-r14:
	@mkdir -p $(CHECKS)/r14/port_reference
	@failed=0; \
	$(foreach corner,SS TT FF,$(foreach reading,views flat,\
	  REFERENCE_READING=$(reading) REFERENCE_CORNER=$(corner) \
	  REFERENCE_LIBS='$(call corner_libs,$(corner)) $(SRAM_LIBS) $(if $(filter views,$(reading)),$(ECO_TILE_VIEWS)/sru_tile_$(corner).lib)' \
	  REFERENCE_TOP_NETLIST=$(R14_FINAL_NETLIST) REFERENCE_TOP_SPEF=$(call r14_final_spef,$(corner)) \
	  REFERENCE_TILE_NETLIST=build/signoff/sru_tile_eco/layout/final.v \
	  REFERENCE_TILE_SPEF=build/signoff/sru_tile_eco/parasitics/$(corner).spef \
	  REFERENCE_SDC=$(R14_SDC)/func.sdc REFERENCE_FIGURES=$(PORT_REFERENCE_FIGURES) \
	  REFERENCE_TOLERANCE=$(R14_PORT_TOLERANCE) SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS) \
	    $(PNR) flow/check_port_reference.tcl > $(CHECKS)/r14/port_reference/$(reading)_$(corner).log || failed=1; \
	  grep '^port reference\|^Error' $(CHECKS)/r14/port_reference/$(reading)_$(corner).log || failed=1;)) \
	lines=$$(cat $(R14_REFERENCE_LOGS) | grep -c '^port reference'); \
	grep -h '^port reference.*FAIL' $(R14_REFERENCE_LOGS) && failed=1; \
	echo "port reference: $$lines lines in the repairs' logs, 16 expected"; \
	test $$lines -eq 16 || failed=1; \
	test $$failed -eq 0 && echo "port reference: passed" || { echo "port reference: FAIL"; exit 1; }
