# Release 1.2: the tile's ECO on release 1.1's routed tile
# Included from the Makefile after eco/eco.mk. The tile's RTL is unchanged;
# the ECO adds spare cell groups. Each step saves its database in
# $(ECO_TILE_RESULTS), and the last ones are named as the flow names its
# own, so that its GDS step serves.

ECO_TILE := $(ECO)/sru_tile
ECO_TILE_RESULTS := $(ECO_TILE)/results/asap7/sru_tile/eco
ECO_TILE_REPORTS := $(ECO_TILE)/reports/asap7/sru_tile/eco
ECO_TILE_LOGS := $(ECO_TILE)/logs
SPARE_CHECKS := eco/spare_def.py eco/check_spares.py eco/spare_map.py

# Every register within 25 um of a group in the tile, 40 um at the top
TILE_SPARE_RADIUS := 25
TOP_SPARE_RADIUS := 40

eco-tile-spares eco-tile-route eco-tile-crosstalk eco-tile-finish eco-tile-views: private NUM_CORES := 4

.PHONY: eco-tile-spares eco-tile-route eco-tile-crosstalk eco-tile-finish eco-tile-signoff eco-tile-views

eco-tile-spares: gds-tile
	$(call stage,eco_tile_spares,$(STAMPS)/tile_finish eco/spares.tcl eco/fill.tcl eco/tile_spares.tcl,\
	  $(OPENROAD_EXE) $(TILE_SPARE_RADIUS),\
	  mkdir -p $(ECO_TILE_RESULTS) $(ECO_TILE_REPORTS) $(ECO_TILE_LOGS); \
	  SPARES_IN=$(TILE_RESULTS)/6_final.odb SPARES_OUT=$(ECO_TILE_RESULTS)/7_1_spares.odb \
	  SPARES_FILL_LIST=$(ECO_TILE_RESULTS)/fill.txt \
	  SPARES_RADIUS=$(TILE_SPARE_RADIUS) \
	    $(PNR) eco/tile_spares.tcl > $(ECO_TILE_LOGS)/7_1_spares.log \
	    || { tail -20 $(ECO_TILE_LOGS)/7_1_spares.log; exit 1; }; \
	  grep '^tile spares' $(ECO_TILE_LOGS)/7_1_spares.log)

# The step fails on any violation that the router reports
eco-tile-route: eco-tile-spares
	$(call stage,eco_tile_route,$(STAMPS)/eco_tile_spares eco/route.tcl eco/fill.tcl flow/sru_tile/fastroute.tcl,\
	  $(OPENROAD_EXE) $(ECO_FILL_CELLS),\
	  ECO_IN_DB=$(ECO_TILE_RESULTS)/7_1_spares.odb ECO_OUT_DB=$(ECO_TILE_RESULTS)/7_2_route.odb \
	  ECO_ROUTING_LAYERS=flow/sru_tile/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	  ECO_DRC_REPORT=$(ECO_TILE_REPORTS)/7_2_route_drc.rpt ECO_FILL_LIST=$(ECO_TILE_RESULTS)/fill.txt \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' \
	    $(PNR) eco/route.tcl > $(ECO_TILE_LOGS)/7_2_route.log \
	    || { tail -20 $(ECO_TILE_LOGS)/7_2_route.log; exit 1; }; \
	  grep 'Number of violations' $(ECO_TILE_LOGS)/7_2_route.log | tail -1; \
	  grep '^eco route' $(ECO_TILE_LOGS)/7_2_route.log; \
	  grep 'Number of violations' $(ECO_TILE_LOGS)/7_2_route.log | tail -1 | grep -q 'violations = 0\.$$' \
	    || { echo "eco-tile-route: the routed tile has violations"; exit 1; })

# Crosstalk bound: wider spacing around the clock port's net, whose
# neighbours are routed again
eco-tile-crosstalk: eco-tile-route
	$(call stage,eco_tile_crosstalk,$(STAMPS)/eco_tile_route eco/crosstalk_tile.tcl eco/wires.tcl eco/fill.tcl \
	    flow/sru_tile/fastroute.tcl,$(OPENROAD_EXE) $(ECO_FILL_CELLS),\
	  ECO_IN_DB=$(ECO_TILE_RESULTS)/7_2_route.odb ECO_OUT_DB=$(ECO_TILE_RESULTS)/7_3_crosstalk.odb \
	  ECO_ROUTING_LAYERS=flow/sru_tile/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	  ECO_DRC_REPORT=$(ECO_TILE_REPORTS)/7_3_crosstalk_drc.rpt ECO_FILL_LIST=$(ECO_TILE_RESULTS)/fill_crosstalk.txt \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_REPAIR_LIST=$(ECO_TILE_REPORTS)/7_3_crosstalk.txt \
	  ECO_CLOCK_PORT=clk ECO_CLOCK_SPACING='*12' \
	    $(PNR) eco/crosstalk_tile.tcl > $(ECO_TILE_LOGS)/7_3_crosstalk.log \
	    || { tail -20 $(ECO_TILE_LOGS)/7_3_crosstalk.log; exit 1; }; \
	  grep '^crosstalk tile' $(ECO_TILE_LOGS)/7_3_crosstalk.log)

# Final database, DEF and netlist, the merged GDS, extraction, timing in
# both modes, the loop report and a picture
ORFS_ECO_TILE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/sru_tile/config.mk WORK_HOME=$(ECO_TILE) FLOW_VARIANT=eco \
                DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(NUM_CORES)

eco_tile_timing = $(foreach mode,func shift,$(foreach corner,SS FF,\
                    REPORT_DB=$(ECO_TILE_RESULTS)/6_final.odb REPORT_LIBS='$(call tile_libs,$(corner))' \
                    REPORT_CORNER=$(corner) REPORT_SDC=constraints/sru_tile/$(mode).sdc REPORT_TREE=1 \
                    REPORT_PARASITICS=$(ECO_TILE_RESULTS)/6_final_rcx.spef \
                    REPORT_FILE=$(ECO_TILE_REPORTS)/6_final_timing_$(mode)_$(corner).txt \
                    $(PNR) flow/report_timing.tcl > $(ECO_TILE_LOGS)/6_final_timing_$(mode)_$(corner).log \
                    || { tail -20 $(ECO_TILE_LOGS)/6_final_timing_$(mode)_$(corner).log; exit 1; }; \
                    head -6 $(ECO_TILE_REPORTS)/6_final_timing_$(mode)_$(corner).txt;))

eco-tile-finish: eco-tile-crosstalk
	$(call stage,eco_tile_finish,$(STAMPS)/eco_tile_crosstalk eco/finish.tcl flow/extract.tcl flow/report_timing.tcl \
	    flow/loop_report.tcl $(TILE_FINISH),$(call tile_libs,SS) $(call tile_libs,FF),\
	  ECO_IN_DB=$(ECO_TILE_RESULTS)/7_3_crosstalk.odb ECO_OUT_DB=$(ECO_TILE_RESULTS)/6_final.odb \
	  ECO_DEF=$(ECO_TILE_RESULTS)/6_final.def ECO_NETLIST=$(ECO_TILE_RESULTS)/6_final.v \
	    $(PNR) eco/finish.tcl > $(ECO_TILE_LOGS)/6_final.log || { tail -20 $(ECO_TILE_LOGS)/6_final.log; exit 1; }; \
	  mkdir -p $(ECO_TILE_LOGS)/asap7/sru_tile/eco; \
	  $(ORFS_ECO_TILE) do-gds; \
	  $(call extract,$(TILE_LEFS),$(ECO_TILE_RESULTS)/6_final.def,$(ECO_TILE_RESULTS)/6_final_rcx.spef); \
	  $(eco_tile_timing) \
	  LOOP_DB=$(ECO_TILE_RESULTS)/6_final.odb LOOP_LIBS='$(call tile_libs,SS)' LOOP_SDC=constraints/sru_tile/func.sdc \
	  LOOP_SPEF=$(ECO_TILE_RESULTS)/6_final_rcx.spef LOOP_REPORT=$(ECO_TILE_REPORTS)/loop_report.txt \
	  $(PNR) flow/loop_report.tcl > $(ECO_TILE_LOGS)/loop_report.log \
	  || { tail -20 $(ECO_TILE_LOGS)/loop_report.log; exit 1; }; \
	  head -12 $(ECO_TILE_REPORTS)/loop_report.txt; \
	  TILE_LEFS='$(TILE_LEFS)' TILE_DEF=$(ECO_TILE_RESULTS)/6_final.def TILE_IMAGE=$(ECO_TILE)/sru_tile_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/sru_tile/image.tcl \
	    > $(ECO_TILE_LOGS)/image.log)

# The whole sign-off of the tile's ECO, one run at a time on the machine.
# SIGNOFF_ARGS=--record renews its rows of runs/signoff.csv.
eco-tile-signoff: eco-tile-finish
	$(call stage,eco_tile_signoff,$(STAMPS)/eco_tile_finish signoff/sru_tile_eco.toml \
	    $(filter-out signoff/sru_tile.toml,$(TILE_SIGNOFF)),,\
	  signoff run signoff/sru_tile_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 \
	    | tee $(ECO_TILE_LOGS)/signoff.log)

# Views for the top's ECO, as views-tile writes the base's, from the tile
# ECO's layout once its sign-off has run on it, with the sign-off's
# parasitics. The spares are checked on the final DEF, and their map goes
# with the views.
ECO_TILE_SIGNED = $(call signed_off,sru_tile_eco,$(ECO_TILE_RESULTS)/6_final.def)
ECO_TILE_SPEF = build/signoff/sru_tile_eco/parasitics/$(1).spef

eco-tile-views: eco-tile-finish
	$(call stage,eco_tile_views,$(STAMPS)/eco_tile_finish $(TILE_FLOW_SDC) $(TILE_VIEWS) $(SPARE_CHECKS) \
	    $(foreach corner,SS TT FF,$(call ECO_TILE_SPEF,$(corner))),\
	  $(call tile_libs,SS) $(call tile_libs,TT) $(call tile_libs,FF) $(OPENROAD_EXE) $(TILE_SPARE_RADIUS),\
	  test -n "$(ECO_TILE_SIGNED)" || { echo "eco-tile-views: the tile ECO's sign-off has not run on this layout"; exit 1; }; \
	  python3 eco/check_spares.py --def $(ECO_TILE_RESULTS)/6_final.def --radius $(TILE_SPARE_RADIUS); \
	  mkdir -p $(ECO_TILE_VIEWS); \
	  python3 eco/spare_map.py $(ECO_TILE_RESULTS)/6_final.def $(ECO_TILE_VIEWS)/sru_tile_spares.csv; \
	  sed '/^ *set_driving_cell/d' $(TILE_FLOW_SDC) > $(ECO_TILE_VIEWS)/sru_tile.sdc; \
	  $(foreach corner,SS TT FF,\
	    VIEWS_DB=$(ECO_TILE_RESULTS)/6_final.odb VIEWS_SPEF=$(call ECO_TILE_SPEF,$(corner)) \
	    VIEWS_SDC=$(ECO_TILE_VIEWS)/sru_tile.sdc VIEWS_LIBS='$(call tile_libs,$(corner))' \
	    VIEWS_CORNER=$(corner) VIEWS_DIR=$(ECO_TILE_VIEWS) \
	    $(PNR) flow/sru_tile/views.tcl > $(ECO_TILE_VIEWS)/$(corner).log \
	    || { tail -20 $(ECO_TILE_VIEWS)/$(corner).log; exit 1; };) \
	  python3 flow/sru_tile/clear_pins.py $(ECO_TILE_VIEWS)/sru_tile_covered.lef $(ECO_TILE_VIEWS)/sru_tile.lef; \
	  cp $(ECO_TILE_RESULTS)/6_final.gds $(ECO_TILE_VIEWS)/sru_tile.gds; \
	  cp $(ECO_TILE_RESULTS)/6_final.v $(ECO_TILE_VIEWS)/sru_tile.v; \
	  cp $(call ECO_TILE_SPEF,SS) $(ECO_TILE_VIEWS)/sru_tile.spef; \
	  ls -l $(ECO_TILE_VIEWS))

# Own checks of the spares on each level's final DEF, and their maps. Both
# levels run before the target fails.
.PHONY: check-spares spare-maps

check-spares:
	@failed=0; \
	echo "tile:"; \
	python3 eco/check_spares.py --def $(ECO_TILE_RESULTS)/6_final.def --radius $(TILE_SPARE_RADIUS) || failed=1; \
	echo "top:"; \
	python3 eco/check_spares.py --def $(ECO_TOP_RESULTS)/6_final.def --radius $(TOP_SPARE_RADIUS) || failed=1; \
	test $$failed -eq 0

spare-maps:
	python3 eco/spare_map.py $(ECO_TILE_RESULTS)/6_final.def $(ECO_TILE_RESULTS)/sru_tile_spares.csv
	python3 eco/spare_map.py $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/sru_spares.csv
