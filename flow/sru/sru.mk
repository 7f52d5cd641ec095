# Top (sru): tile abstracts, synthesis, floorplan and placement
# Included from the Makefile, whose stage macro, libraries and tile results
# it uses.

TOP_THREADS := 4
TOP_CPUS ?= 8-11
TOP_RUN = taskset -c $(TOP_CPUS)

TOP ?= $(CURDIR)/build/sru
TOP_FLOW := flow/sru
TOP_CONFIG := $(CURDIR)/$(TOP_FLOW)/config.mk
TOP_RESULTS := $(TOP)/orfs/results/asap7/sru/base
TOP_REPORTS := $(TOP)/orfs/reports/asap7/sru/base
TOP_LOGS := $(TOP)/logs
TOP_SOURCES := rtl/sru_pkg.sv $(filter-out rtl/sru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := constraints/sru/flow.sdc

abstract-tile synth-top floorplan-top place-top check-top-floorplan: NUM_CORES := $(TOP_THREADS)

# Corner libraries, every Vt
corner_libs = $(foreach vt,RVT LVT SLVT,$(filter-out %_250407.lib.gz,\
                $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*))))

TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
            $(TOP)/abstract/sru_tile.lef
TOP_TIMING_LIBS := $(SS_LIBS) $(SRAM_LIBS) $(TOP)/abstract/sru_tile_SS.lib

TOP_FLOORPLAN := $(TOP_FLOW)/config.mk $(TOP_FLOW)/outline.py $(TOP_FLOW)/keepout.tcl \
                 $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/layer_rc.tcl \
                 $(TOP_FLOW)/write_def.tcl $(TOP_FLOW)/sru.mk flow/scan_swap.tcl flow/check_layout.tcl
TOP_PLACE := $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/image.tcl $(TOP_SDC)

ORFS_TOP = $(TOP_RUN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) SRU_BUILD=$(TOP) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
           DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(TOP_THREADS)

# $(call top_def,STAGE) writes the DEF of a stage's database beside it
top_def = SRU_ODB=$(TOP_RESULTS)/$(1).odb SRU_DEF=$(TOP_RESULTS)/$(1).def \
          $(TOP_RUN) $(PNR) $(TOP_FLOW)/write_def.tcl > $(TOP_LOGS)/$(1).def.log

.PHONY: abstract-tile synth-top floorplan-top place-top check-top-floorplan

# Tile views from the placed tile, until it is routed
abstract-tile: place-tile
	$(call stage,top_abstract,$(TILE_RESULTS)/3_place.odb $(TILE_FLOW_SDC) $(TOP_FLOW)/abstract.tcl \
	    $(TOP_FLOW)/sru.mk tools/tools.mk,\
	  $(call corner_libs,SS) $(call corner_libs,TT) $(call corner_libs,FF),\
	  mkdir -p $(TOP)/abstract; \
	  sed '/^ *set_driving_cell/d' $(TILE_FLOW_SDC) > $(TOP)/abstract/sru_tile.sdc \
	  $(foreach corner,SS TT FF,; \
	    ABSTRACT_DB=$(TILE_RESULTS)/3_place.odb ABSTRACT_SDC=$(TOP)/abstract/sru_tile.sdc \
	    ABSTRACT_LIBS='$(call corner_libs,$(corner))' ABSTRACT_CORNER=$(corner) ABSTRACT_DIR=$(TOP)/abstract \
	    $(TOP_RUN) $(PNR) $(TOP_FLOW)/abstract.tcl > $(TOP)/abstract/$(corner).log \
	    || { tail -20 $(TOP)/abstract/$(corner).log; exit 1; }))

# Tiles as black boxes, timed by their slow view
synth-top: abstract-tile
	$(call stage,top_synth,$(TOP_SOURCES) $(TOP_SDC) $(TOP)/abstract/sru_tile_SS.lib \
	    tools/synth.tcl tools/tools.mk $(TOP_FLOW)/sru.mk,\
	  $(SS_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE),\
	  mkdir -p $(TOP)/synth; \
	  SYNTH_TOP=sru SYNTH_SOURCES='$(TOP_SOURCES)' SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOXES=sru_tile \
	  SYNTH_RESULTS=$(TOP)/synth SYNTH_LIBS='$(SS_LIBS)' \
	  SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TOP)/abstract/sru_tile_SS.lib' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' $(TOP_RUN) $(SYNTH) 2>&1 | tee $(TOP)/synth/synth.log)

floorplan-top: synth-top
	$(call stage,top_floorplan,$(STAMPS)/top_synth $(TOP)/synth/sru.v $(TOP)/abstract/sru_tile.lef \
	    $(TOP)/abstract/sru_tile_SS.lib $(TOP_SDC) $(TOP_FLOORPLAN) tools/tools.mk,\
	  $(LAYOUT_DONT_USE),\
	  mkdir -p $(TOP_LOGS); \
	  python3 $(TOP_FLOW)/outline.py $(TOP)/abstract/sru_tile.lef $(TOP)/floorplan; \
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
	  TIMING_DB=$(TOP_RESULTS)/3_place.odb TIMING_LIBS='$(TOP_TIMING_LIBS)' TIMING_SDC=$(TOP_SDC) \
	  TIMING_REPORT=$(TOP_REPORTS)/3_place_timing.txt \
	  $(TOP_RUN) $(PNR) $(TOP_FLOW)/timing.tcl > $(TOP_LOGS)/3_place_timing.log; \
	  head -20 $(TOP_REPORTS)/3_place_timing.txt; \
	  SRU_LEFS='$(TOP_LEFS)' SRU_DEF=$(TOP_RESULTS)/3_place.def SRU_IMAGE=$(TOP)/sru_placed.png \
	  SRU_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  $(TOP_RUN) openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/3_place_image.log)

# Always run: the placed top and its flow settings against the floorplan targets
check-top-floorplan: place-top
	python3 flow/check_top_floorplan.py --def $(TOP_RESULTS)/3_place.def \
	  --config $(TOP_FLOW)/config.mk $(foreach lef,$(TOP_LEFS),--lef $(lef))
