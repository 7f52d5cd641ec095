# Top (sru): tile abstracts, synthesis, floorplan, placement, clock tree,
# routing and GDS
# Included from the Makefile, whose stage macro, libraries and tile results
# it uses.

TOP_THREADS := 4

TOP ?= $(CURDIR)/build/sru
TOP_FLOW := flow/sru
TOP_CONFIG := $(CURDIR)/$(TOP_FLOW)/config.mk
TOP_RESULTS := $(TOP)/orfs/results/asap7/sru/base
TOP_REPORTS := $(TOP)/orfs/reports/asap7/sru/base
TOP_LOGS := $(TOP)/logs
TOP_SOURCES := rtl/sru_pkg.sv $(filter-out rtl/sru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/sru/flow.sdc
TOP_MODE_SDC := constraints/sru/func.sdc constraints/sru/shift.sdc

# Private, so that the tile's stages, which these reach as prerequisites, keep
# their own thread count and with it their stage keys
abstract-tile synth-top floorplan-top place-top check-top-floorplan cts-top route-top gds-top: \
  private NUM_CORES := $(TOP_THREADS)

# Tile views: the routed tile's once its views stand, else the placed tile's
# abstracts
TOP_TILE_ROUTED := $(TILE)/views
ifneq ($(wildcard $(TOP_TILE_ROUTED)/sru_tile.gds),)
TOP_TILE_VIEW_LEF := $(TOP_TILE_ROUTED)/sru_tile.lef
TOP_TILE_LIB = $(TOP_TILE_ROUTED)/sru_tile_$(1).lib
TOP_TILE_GDS := $(TOP_TILE_ROUTED)/sru_tile.gds
else
TOP_TILE_VIEW_LEF := $(TOP)/abstract/sru_tile.lef
TOP_TILE_LIB = $(TOP)/abstract/sru_tile_$(1).lib
TOP_TILE_GDS :=
endif
TOP_TILE_LEF := $(TOP_TILE_VIEW_LEF)
TOP_TILE_VIEWS := $(TOP_TILE_VIEW_LEF) $(call TOP_TILE_LIB,SS) $(call TOP_TILE_LIB,FF) $(TOP_TILE_GDS)

# Corner libraries, every Vt
corner_libs = $(foreach vt,RVT LVT SLVT,$(filter-out %_250407.lib.gz,\
                $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*))))

TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
            $(TOP_TILE_LEF)
TOP_TIMING_LIBS := $(SS_LIBS) $(SRAM_LIBS) $(call TOP_TILE_LIB,SS)

TOP_FLOORPLAN := $(TOP_FLOW)/config.mk flow/sru_tile/config.mk $(TOP_FLOW)/outline.py $(TOP_FLOW)/keepout.tcl \
                 $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/layer_rc.tcl tools/layout_settings.tcl \
                 $(TOP_FLOW)/write_def.tcl flow/scan_swap.tcl flow/check_layout.tcl
TOP_PLACE := $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/strip_density.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/image.tcl \
             $(TOP_SDC) $(TOP_MODE_SDC) flow/check_sdc.tcl
TOP_CTS := $(TOP_FLOW)/clock_trunk.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/tile_latency.tcl \
           $(TOP_FLOW)/cts_repair.tcl $(TOP_FLOW)/stage_report.tcl
TOP_ROUTE := $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/slew_repair.tcl $(TOP_FLOW)/route_hold.tcl flow/extract.tcl \
             flow/check_congestion.py

ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) SRU_BUILD=$(TOP) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
           SRU_LAYOUT_SDC=$(CURDIR)/$(TOP_SDC) SRU_TILE_LEF=$(TOP_TILE_LEF) \
           SRU_TILE_LIB_SS=$(call TOP_TILE_LIB,SS) SRU_TILE_LIB_FF=$(call TOP_TILE_LIB,FF) \
           SRU_TILE_GDS=$(TOP_TILE_GDS) \
           DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(TOP_THREADS)

# $(call top_def,STAGE) writes the DEF of a stage's database beside it
top_def = SRU_ODB=$(TOP_RESULTS)/$(1).odb SRU_DEF=$(TOP_RESULTS)/$(1).def \
          $(PNR) $(TOP_FLOW)/write_def.tcl > $(TOP_LOGS)/$(1).def.log

# $(call top_check_sdc,STAGE) holds every SDC of the top to a stage's
# database: each query must match, and every endpoint must be constrained
top_check_sdc = for sdc in $(TOP_SDC) $(TOP_MODE_SDC); do \
                  CHECK_DB=$(TOP_RESULTS)/$(1).odb CHECK_LIBS='$(TOP_TIMING_LIBS)' CHECK_SDC=$$sdc CHECK_ENDPOINTS=1 \
                  $(PNR) flow/check_sdc.tcl > $(TOP_LOGS)/$(1).$$(basename $$sdc .sdc).check.log \
                  || { tail -20 $(TOP_LOGS)/$(1).$$(basename $$sdc .sdc).check.log; exit 1; }; \
                done

# $(call top_report,STAGE,PARASITICS,MODES) writes the stage's figures in
# each mode and prints their head
top_report = for mode in $(3); do \
               REPORT_DB=$(TOP_RESULTS)/$(1).odb REPORT_SDC=constraints/sru/$$mode.sdc \
               REPORT_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(call TOP_TILE_LIB,SS)' \
               REPORT_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(call TOP_TILE_LIB,FF)' \
               REPORT_TILE_LIB_SS=$(call TOP_TILE_LIB,SS) REPORT_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
               REPORT_PARASITICS=$(2) REPORT_FILE=$(TOP_REPORTS)/$(1)_$$mode.txt PLATFORM_DIR=$(PLATFORM_DIR) \
               $(PNR) $(TOP_FLOW)/stage_report.tcl > $(TOP_LOGS)/$(1)_$$mode.log \
               || { tail -20 $(TOP_LOGS)/$(1)_$$mode.log; exit 1; }; \
               head -7 $(TOP_REPORTS)/$(1)_$$mode.txt; \
             done

.PHONY: abstract-tile synth-top floorplan-top place-top check-top-floorplan cts-top route-top gds-top

# Tile views from the placed tile, until it is routed
abstract-tile: place-tile
	$(call stage,top_abstract,$(TILE_RESULTS)/3_place.odb $(TILE_FLOW_SDC) $(TOP_FLOW)/abstract.tcl \
	    flow/sru_tile/clear_pins.py,\
	  $(call corner_libs,SS) $(call corner_libs,TT) $(call corner_libs,FF) $(OPENROAD_EXE),\
	  mkdir -p $(TOP)/abstract; \
	  sed '/^ *set_driving_cell/d' $(TILE_FLOW_SDC) > $(TOP)/abstract/sru_tile.sdc \
	  $(foreach corner,SS TT FF,; \
	    ABSTRACT_DB=$(TILE_RESULTS)/3_place.odb ABSTRACT_SDC=$(TOP)/abstract/sru_tile.sdc \
	    ABSTRACT_LIBS='$(call corner_libs,$(corner))' ABSTRACT_CORNER=$(corner) ABSTRACT_DIR=$(TOP)/abstract \
	    $(PNR) $(TOP_FLOW)/abstract.tcl > $(TOP)/abstract/$(corner).log \
	    || { tail -20 $(TOP)/abstract/$(corner).log; exit 1; }); \
	  python3 flow/sru_tile/clear_pins.py $(TOP)/abstract/sru_tile_covered.lef $(TOP)/abstract/sru_tile.lef)

# Tiles as black boxes, timed by their slow view
synth-top: abstract-tile
	$(call stage,top_synth,$(TOP_SOURCES) $(TOP_SDC) $(TOP)/abstract/sru_tile_SS.lib \
	    tools/synth.tcl tools/tools.mk,\
	  $(SS_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE),\
	  mkdir -p $(TOP)/synth; \
	  SYNTH_TOP=sru SYNTH_SOURCES='$(TOP_SOURCES)' SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOXES=sru_tile \
	  SYNTH_RESULTS=$(TOP)/synth SYNTH_LIBS='$(SS_LIBS)' \
	  SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TOP)/abstract/sru_tile_SS.lib' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' $(SYNTH) 2>&1 | tee $(TOP)/synth/synth.log)

floorplan-top: synth-top
	$(call stage,top_floorplan,$(STAMPS)/top_synth $(TOP)/synth/sru.v $(TOP_TILE_VIEWS) \
	    $(TOP_SDC) $(TOP_FLOORPLAN),\
	  $(LAYOUT_DONT_USE) $(OPENROAD_EXE),\
	  mkdir -p $(TOP_LOGS); \
	  python3 $(TOP_FLOW)/outline.py --config $(TOP_FLOW)/config.mk --tile-config flow/sru_tile/config.mk \
	    $(TOP_TILE_LEF) $(TOP)/floorplan; \
	  $(ORFS_TOP) do-yosys; \
	  $(ORFS_TOP) do-1_synth; \
	  $(ORFS_TOP) do-floorplan; \
	  $(call top_def,2_2_floorplan_macro); \
	  $(call top_def,2_floorplan))

place-top: floorplan-top
	$(call stage,top_place,$(STAMPS)/top_floorplan $(TOP_PLACE),,\
	  $(ORFS_TOP) do-place; \
	  for step in 3_3_place_gp 3_place; do \
	    $(call top_def,$$step); \
	  done; \
	  $(call top_check_sdc,3_place); \
	  TIMING_DB=$(TOP_RESULTS)/3_place.odb TIMING_LIBS='$(TOP_TIMING_LIBS)' TIMING_SDC=$(TOP_SDC) \
	  TIMING_REPORT=$(TOP_REPORTS)/3_place_timing.txt \
	  $(PNR) $(TOP_FLOW)/timing.tcl > $(TOP_LOGS)/3_place_timing.log; \
	  head -20 $(TOP_REPORTS)/3_place_timing.txt; \
	  SRU_LEFS='$(TOP_LEFS)' SRU_DEF=$(TOP_RESULTS)/3_place.def SRU_IMAGE=$(TOP)/sru_placed.png \
	  SRU_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/3_place_image.log)

# Always run: the placed top and its flow settings against the floorplan targets
check-top-floorplan: place-top
	python3 flow/check_top_floorplan.py --def $(TOP_RESULTS)/3_place.def \
	  --config $(TOP_FLOW)/config.mk $(foreach lef,$(TOP_LEFS),--lef $(lef))

cts-top: place-top
	$(call stage,top_cts,$(STAMPS)/top_place $(TOP_CTS),,\
	  $(ORFS_TOP) do-cts; \
	  $(call top_def,4_cts); \
	  grep -h "clock trunk:\|clock balance: [0-9]" $(TOP)/orfs/logs/asap7/sru/base/4_1_cts.log; \
	  $(call top_report,4_cts,placement,func))

# Detailed routing starts only once global routing has left no overflow. The
# final step writes the routed database's DEF, netlist and SPEF.
route-top: cts-top
	$(call stage,top_route,$(STAMPS)/top_cts $(TOP_ROUTE),,\
	  rm -f $(TOP_REPORTS)/congestion*.rpt; \
	  $(ORFS_TOP) do-5_1_grt; \
	  python3 flow/check_congestion.py --log $(TOP)/orfs/logs/asap7/sru/base/5_1_grt.log \
	    --reports $(TOP_REPORTS); \
	  $(call top_report,5_1_grt,global_routing,func); \
	  $(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; \
	  echo "router: $$(grep -c 'violation type' $(TOP_REPORTS)/5_route_drc.rpt || true) markers left"; \
	  $(ORFS_TOP) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report; \
	  $(call extract,$(TOP_LEFS),$(TOP_RESULTS)/6_final.def,$(TOP_RESULTS)/6_final_rcx.spef); \
	  $(call top_report,6_final,$(TOP_RESULTS)/6_final_rcx.spef,func shift); \
	  SRU_LEFS='$(TOP_LEFS)' SRU_DEF=$(TOP_RESULTS)/6_final.def SRU_IMAGE=$(TOP)/sru_routed.png \
	  SRU_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/6_final_image.log)

# The tiles' own GDS goes into the top's, so the routed tile's views must
# stand. The merge doubles the cells that both levels hold, which the second
# step sorts out.
gds-top: route-top
	$(call stage,top_gds,$(STAMPS)/top_route $(TOP_TILE_VIEWS) $(TOP_FLOW)/gds_dedupe.py,,\
	  test -n "$(TOP_TILE_GDS)" || { echo "gds-top: the routed tile has no GDS in $(TOP_TILE_ROUTED)"; exit 1; }; \
	  $(ORFS_TOP) do-gds; \
	  klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd tile=$(TOP_TILE_GDS) \
	    -r $(TOP_FLOW)/gds_dedupe.py; \
	  ls -l $(TOP_RESULTS)/6_final.gds)
