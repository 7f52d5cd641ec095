# Hand-off views of both levels for chip integration
# Included at the end of the Makefile. The views come from each level's
# final database and the files that its sign-off run read. Nothing here
# rebuilds a stage: run the whole sign-off first.

HANDOFF := $(CURDIR)/build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_SIGNOFF := $(CURDIR)/build/signoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# The sign-off of each level and the tile views that the top read; an ECO
# names its own
HANDOFF_TILE_NAME ?= sru_tile
HANDOFF_TOP_NAME ?= sru
HANDOFF_TILE_VIEW_DIR ?= $(TILE)/views

handoff handoff-tile handoff-top: private NUM_CORES := 1

# $(call handoff_need,FILES) stops on the first file that is missing
handoff_need = for file in $(1); do \
                 test -f $$file || { echo "$@: $$file is missing"; exit 1; }; \
               done

# $(call handoff_signed,LEVEL,FILES) stops unless the level's sign-off run
# read the files given and every build and constraint file that it read is
# unchanged
handoff_signed = python3 flow/handoff/match_signoff.py $(HANDOFF_SIGNOFF)/$(1)/report.json --root $(CURDIR) \
                   --require $(patsubst $(CURDIR)/%,%,$(2))

# $(call handoff_netlists,LEVEL,DATABASE,FOLDER) writes the netlist without
# and with supply pins
handoff_netlists = HANDOFF_DB=$(2) HANDOFF_NETLIST=$(3)/$(1).v HANDOFF_PG_NETLIST=$(3)/$(1).pg.v \
                   $(PNR) flow/handoff/netlist.tcl > $(HANDOFF_LOGS)/$(1).netlist.log \
                   || { tail -20 $(HANDOFF_LOGS)/$(1).netlist.log; exit 1; }

# $(call handoff_sdc,LEVEL,DATABASE,FOLDER,LIBRARIES,SIGNOFF,CONSTRAINTS)
# resolves each mode's SDC of the folder CONSTRAINTS on the database, with
# every corner's libraries (LIBRARIES is a function of the corner) and the
# parasitics of the sign-off SIGNOFF
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),\
                HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
                $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(call $(4),$(corner))') \
                HANDOFF_DB=$(2) HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(5)/parasitics/CORNER.spef \
                HANDOFF_MODE_SDC=$(6)/$(mode).sdc HANDOFF_OUTPUT=$(3)/$(1)_$(mode).sdc \
                HANDOFF_TARGET='make $@' \
                $(PNR) flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(mode).sdc.log \
                || { tail -20 $(HANDOFF_LOGS)/$(1)_$(mode).sdc.log; exit 1; };)

# $(call handoff_sdc_by_corner,...) does the same one corner at a time, for
# constraints whose port delays are a figure for each corner
handoff_sdc_by_corner = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                HANDOFF_CORNERS=$(corner) PORT_CORNER=$(corner) HANDOFF_LIBS_$(corner)='$(call $(4),$(corner))' \
                HANDOFF_DB=$(2) HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(5)/parasitics/CORNER.spef \
                HANDOFF_MODE_SDC=$(6)/$(mode).sdc HANDOFF_OUTPUT=$(3)/$(1)_$(mode)_$(corner).sdc \
                HANDOFF_TARGET='make $@' \
                $(PNR) flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(mode)_$(corner).sdc.log \
                || { tail -20 $(HANDOFF_LOGS)/$(1)_$(mode)_$(corner).sdc.log; exit 1; };))

# $(call handoff_spef,LEVEL,FOLDER,SIGNOFF) copies the sign-off's parasitics
handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),\
                 cp $(HANDOFF_SIGNOFF)/$(3)/parasitics/$(corner).spef $(2)/$(1)_$(corner).spef;)

.PHONY: handoff handoff-base handoff-tile handoff-top

# Release 1.5's views are the tile ECO's and the ECO top's (flow/sru_r15/top.mk
# names them), and the 1.1 GHz grade's go to a folder of their own
# (flow/sru_1100/top.mk); release 1.1's come from the base layouts
handoff:
	$(MAKE) --no-print-directory handoff-tile handoff-top $(R17_HANDOFF_VARS)
	$(R17_HANDOFF_EXTRA)
	$(MAKE) --no-print-directory handoff-tile handoff-top $(G17_HANDOFF_VARS)
	$(G17_HANDOFF_EXTRA)
	ls -l $(HANDOFF)/sru_tile $(HANDOFF)/sru $(G_HANDOFF)/sru_tile $(G_HANDOFF)/sru

handoff-base: handoff-tile handoff-top
	ls -l $(HANDOFF)/sru_tile $(HANDOFF)/sru

# Tile
# Each level is built in a folder of its own beside the last one and
# replaces it only once every view stands, so a failed run leaves no mix.
# The tile's views are signed off with the top, whose run must have read
# these.
HANDOFF_TILE := $(HANDOFF)/sru_tile
HANDOFF_TILE_LIB = $(HANDOFF_TILE_VIEW_DIR)/sru_tile_$(1).lib
HANDOFF_TILE_VIEWS := $(TOP_TILE_LEF) $(HANDOFF_TILE_VIEW_DIR)/sru_tile.gds \
                      $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_TILE_LIB,$(corner)))
HANDOFF_TILE_INPUTS := $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.gds \
                       $(HANDOFF_TILE_VIEWS) \
                       $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(HANDOFF_TILE_NAME)/parasitics/$(corner).spef) \
                       $(foreach mode,$(HANDOFF_MODES),$(TILE_CONSTRAINTS)/$(mode).sdc)

handoff-tile:
	@$(call handoff_need,$(HANDOFF_TILE_INPUTS))
	$(call handoff_signed,$(HANDOFF_TILE_NAME),$(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.gds)
	$(call handoff_signed,$(HANDOFF_TOP_NAME),$(HANDOFF_TILE_VIEWS))
	cmp $(HANDOFF_TILE_VIEW_DIR)/sru_tile.gds $(TILE_RESULTS)/6_final.gds
	rm -rf $(HANDOFF_TILE).new
	mkdir -p $(HANDOFF_TILE).new $(HANDOFF_LOGS)
	cp $(HANDOFF_TILE_VIEW_DIR)/sru_tile.gds $(HANDOFF_TILE).new/sru_tile.gds
	cp $(TOP_TILE_LEF) $(HANDOFF_TILE).new/sru_tile.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call HANDOFF_TILE_LIB,$(corner)) $(HANDOFF_TILE).new/sru_tile_$(corner).lib;)
	$(call handoff_netlists,sru_tile,$(TILE_RESULTS)/6_final.odb,$(HANDOFF_TILE).new)
	$(call handoff_spef,sru_tile,$(HANDOFF_TILE).new,$(HANDOFF_TILE_NAME))
	$(call $(if $(HANDOFF_TILE_SDC_BY_CORNER),handoff_sdc_by_corner,handoff_sdc),sru_tile,$(TILE_RESULTS)/6_final.odb,$(HANDOFF_TILE).new,tile_libs,$(HANDOFF_TILE_NAME),$(TILE_CONSTRAINTS))
	rm -rf $(HANDOFF_TILE)
	mv $(HANDOFF_TILE).new $(HANDOFF_TILE)

# Top
# The supply pins are the M8 and M9 straps, where the cluster's grid lands.
# The timing model's SDC is the layout's, without set_driving_cell, whose
# driver the model would count into every arc of the clock port.
HANDOFF_TOP := $(HANDOFF)/sru
HANDOFF_SUPPLY_LAYERS := M8 M9
HANDOFF_TOP_LIBS = $(call corner_libs,$(1)) $(SRAM_LIBS) $(call HANDOFF_TILE_LIB,$(1))
HANDOFF_TOP_SIGNED := $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds $(HANDOFF_TILE_VIEWS)
HANDOFF_TOP_INPUTS := $(TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_SIGNED) $(TOP_SDC) $(SRAM_LIBS) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_NAME)/parasitics/$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(TOP_CONSTRAINTS)/$(mode).sdc)

handoff-top:
	@$(call handoff_need,$(HANDOFF_TOP_INPUTS))
	$(call handoff_signed,$(HANDOFF_TOP_NAME),$(HANDOFF_TOP_SIGNED))
	rm -rf $(HANDOFF_TOP).new
	mkdir -p $(HANDOFF_TOP).new $(HANDOFF_LOGS)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_TOP).new/sru.gds
	HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_RAW_LEF=$(HANDOFF_LOGS)/sru.abstract.lef \
	HANDOFF_SHAPES=$(HANDOFF_LOGS)/sru.abstract.txt HANDOFF_SUPPLY_LAYERS='$(HANDOFF_SUPPLY_LAYERS)' \
	  $(PNR) flow/handoff/abstract.tcl > $(HANDOFF_LOGS)/sru.abstract.log \
	  || { tail -20 $(HANDOFF_LOGS)/sru.abstract.log; exit 1; }
	python3 flow/handoff/top_lef.py $(HANDOFF_LOGS)/sru.abstract.lef $(HANDOFF_LOGS)/sru.abstract.txt \
	  $(HANDOFF_TOP).new/sru.lef --supply-layers $(HANDOFF_SUPPLY_LAYERS)
	sed '/^ *set_driving_cell/d' $(TOP_SDC) > $(HANDOFF_LOGS)/sru.model.sdc
	$(if $(wildcard $(dir $(TOP_SDC))port_reference.tcl),cp $(dir $(TOP_SDC))port_reference.tcl $(HANDOFF_LOGS)/)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  HANDOFF_LIBS='$(call HANDOFF_TOP_LIBS,$(corner))' HANDOFF_DB=$(TOP_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_NAME)/parasitics/$(corner).spef HANDOFF_SDC=$(HANDOFF_LOGS)/sru.model.sdc \
	  HANDOFF_CORNER=$(corner) PORT_CORNER=$(corner) HANDOFF_LIB=$(HANDOFF_TOP).new/sru_$(corner).lib \
	  $(PNR) flow/handoff/timing_model.tcl > $(HANDOFF_LOGS)/sru_$(corner).lib.log \
	  || { tail -20 $(HANDOFF_LOGS)/sru_$(corner).lib.log; exit 1; };)
	$(call handoff_netlists,sru,$(TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP).new)
	$(call handoff_spef,sru,$(HANDOFF_TOP).new,$(HANDOFF_TOP_NAME))
	$(call $(if $(HANDOFF_SDC_BY_CORNER),handoff_sdc_by_corner,handoff_sdc),sru,$(TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP).new,HANDOFF_TOP_LIBS,$(HANDOFF_TOP_NAME),$(TOP_CONSTRAINTS))
	rm -rf $(HANDOFF_TOP)
	mv $(HANDOFF_TOP).new $(HANDOFF_TOP)
