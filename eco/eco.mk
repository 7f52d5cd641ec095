# Release 1.2: ECOs on release 1.1's routed layouts
# Included from the Makefile after the base's targets. The base flow and RTL
# stay as they are; the changed RTL and bench are patched copies under
# build/eco/src, and every ECO database lives under build/eco.

ECO := $(CURDIR)/build/eco
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# Release 1.1's routed layouts, rebuilt here by the unchanged flow
# The DEFs must equal those of the release build of commit d75a6ad, whose
# sha256 eco/base_defs.sha256 keeps; every ECO starts from them.
.PHONY: eco-base

eco-base: gds-tile gds-top
	@sha256sum --check eco/base_defs.sha256 || { echo "eco-base: a rebuilt DEF differs from release 1.1's"; exit 1; }

# Patched copies of the RTL and the bench
# The copy is laid anew on every call, so that it always matches the
# committed patches; later stages key on its content, not its dates.
.PHONY: eco-sources

eco-sources:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC).new < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco-sources: $(ECO_PATCHES) applied in $(ECO_SRC)"

ECO_TOP_SOURCES = $(ECO_SRC)/rtl/sru_pkg.sv $(filter-out $(ECO_SRC)/rtl/sru_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

# Synthesis of the changed top, as the base's, with the same tile abstract
# and settings. This netlist is what the top's ECO copies from and what its
# sign-off proves the layout against.
ECO_TOP := $(ECO)/sru

.PHONY: eco-synth-top

eco-synth-top: eco-sources synth-top
	$(call stage,eco_top_synth,$(ECO_TOP_SOURCES) $(TOP_SDC) eco/synth.sdc $(TOP)/abstract/sru_tile_SS.lib \
	    tools/synth.tcl tools/tools.mk,\
	  $(SS_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE),\
	  mkdir -p $(ECO_TOP)/synth; \
	  cat $(TOP_SDC) eco/synth.sdc > $(ECO_TOP)/synth/synth.sdc; \
	  SYNTH_TOP=sru SYNTH_SOURCES='$(ECO_TOP_SOURCES)' SYNTH_SDC=$(ECO_TOP)/synth/synth.sdc SYNTH_BLACKBOXES=sru_tile \
	  SYNTH_RESULTS=$(ECO_TOP)/synth SYNTH_LIBS='$(SS_LIBS)' \
	  SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TOP)/abstract/sru_tile_SS.lib' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' $(SYNTH) 2>&1 | tee $(ECO_TOP)/synth/synth.log)

# Top's ECO on release 1.1's routed top
# Each step saves its database in $(ECO_TOP_RESULTS). The last ones are named
# as the flow names its own, so that its GDS step serves.
ECO_TOP_RESULTS := $(ECO_TOP)/orfs/results/asap7/sru/eco
ECO_TOP_REPORTS := $(ECO_TOP)/orfs/reports/asap7/sru/eco
ECO_TOP_LOGS := $(ECO_TOP)/logs
ECO_TILE_VIEWS := $(ECO)/sru_tile/views
ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_TOP_LEFS := $(filter-out $(TOP_TILE_LEF),$(TOP_LEFS)) $(ECO_TILE_VIEWS)/sru_tile.lef

eco-top-patch eco-top-spares eco-top-route eco-top-repair eco-top-crosstalk eco-top-finish: private NUM_CORES := $(TOP_THREADS)

.PHONY: eco-top-patch eco-top-spares eco-top-route eco-top-repair eco-top-crosstalk eco-top-finish

# The new paths are repaired on the placement's estimates with 60 ps in
# hand, which the routed layout reads about 40 ps lower; every cell that was
# there is held meanwhile.
eco-top-patch: eco-synth-top gds-top
	$(call stage,eco_top_patch,$(STAMPS)/eco_top_synth $(STAMPS)/top_gds $(ECO_TOP)/synth/sru.v \
	    eco/cone.py eco/top_patch.tcl eco/fill.tcl $(TOP_FLOW)/layer_rc.tcl constraints/sru/func.sdc \
	    $(ECO_TILE_VIEWS)/sru_tile_SS.lib $(ECO_TILE_VIEWS)/sru_tile_FF.lib,$(OPENROAD_EXE),\
	  mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS); \
	  python3 eco/cone.py $(ECO_TOP)/synth/sru.v --new 'u_control.u_counters.*' \
	    --tcl $(ECO_TOP_RESULTS)/cone.tcl | tee $(ECO_TOP_LOGS)/cone.log; \
	  ECO_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
	  ECO_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_FF.lib' \
	  ECO_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl ECO_SDC=constraints/sru/func.sdc \
	  ECO_SETUP_MARGIN=60 ECO_HOLD_MARGIN=10 SRU_OUTLINE_TCL=$(TOP)/floorplan/outline.tcl \
	  ECO_CONE_TCL=$(ECO_TOP_RESULTS)/cone.tcl ECO_IN_DB=$(TOP_RESULTS)/6_final.odb \
	  ECO_OUT_DB=$(ECO_TOP_RESULTS)/7_1_patch.odb ECO_CHAIN_FILE=$(ECO_TOP_RESULTS)/chain.txt \
	  ECO_FILL_LIST=$(ECO_TOP_RESULTS)/fill.txt ECO_BASE_LIST=$(ECO_TOP_RESULTS)/base_cells.txt \
	    $(PNR) eco/top_patch.tcl > $(ECO_TOP_LOGS)/7_1_patch.log \
	    || { tail -20 $(ECO_TOP_LOGS)/7_1_patch.log; exit 1; }; \
	  grep '^top patch' $(ECO_TOP_LOGS)/7_1_patch.log)

eco-top-spares: eco-top-patch
	$(call stage,eco_top_spares,$(STAMPS)/eco_top_patch eco/top_spares.tcl eco/spares.tcl eco/fill.tcl,\
	  $(OPENROAD_EXE) $(TOP_SPARE_RADIUS),\
	  mkdir -p $(ECO_TOP_REPORTS); \
	  SPARES_IN=$(ECO_TOP_RESULTS)/7_1_patch.odb SPARES_OUT=$(ECO_TOP_RESULTS)/7_2_spares.odb \
	  SPARES_FILL_LIST=$(ECO_TOP_RESULTS)/fill_spares.txt SPARES_RADIUS=$(TOP_SPARE_RADIUS) \
	  SRU_OUTLINE_TCL=$(TOP)/floorplan/outline.tcl \
	    $(PNR) eco/top_spares.tcl > $(ECO_TOP_LOGS)/7_2_spares.log \
	    || { tail -20 $(ECO_TOP_LOGS)/7_2_spares.log; exit 1; }; \
	  grep '^top spares' $(ECO_TOP_LOGS)/7_2_spares.log)

eco-top-route: eco-top-spares
	$(call stage,eco_top_route,$(STAMPS)/eco_top_spares eco/route.tcl eco/fill.tcl $(TOP_FLOW)/fastroute.tcl,\
	  $(OPENROAD_EXE) $(ECO_FILL_CELLS),\
	  ECO_IN_DB=$(ECO_TOP_RESULTS)/7_2_spares.odb ECO_OUT_DB=$(ECO_TOP_RESULTS)/7_3_route.odb \
	  ECO_ROUTING_LAYERS=$(TOP_FLOW)/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  ECO_DRC_REPORT=$(ECO_TOP_REPORTS)/7_3_route_drc.rpt ECO_FILL_LIST=$(ECO_TOP_RESULTS)/fill.txt \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' \
	    $(PNR) eco/route.tcl > $(ECO_TOP_LOGS)/7_3_route.log \
	    || { tail -20 $(ECO_TOP_LOGS)/7_3_route.log; exit 1; }; \
	  grep 'Number of violations' $(ECO_TOP_LOGS)/7_3_route.log | tail -1; \
	  grep '^eco route' $(ECO_TOP_LOGS)/7_3_route.log)

# Repair on the routed layout's extraction: only the ECO's own cells change
eco-top-repair: eco-top-route
	$(call stage,eco_top_repair,$(STAMPS)/eco_top_route eco/routed_repair.tcl eco/fill.tcl flow/extract.tcl \
	    $(ECO_TILE_VIEWS)/sru_tile_SS.lib $(ECO_TILE_VIEWS)/sru_tile_FF.lib $(ECO_TILE_VIEWS)/sru_tile.lef,\
	  $(OPENROAD_EXE) $(ECO_FILL_CELLS),\
	  ECO_IN_DB=$(ECO_TOP_RESULTS)/7_3_route.odb ECO_DEF=$(ECO_TOP_RESULTS)/7_3_route.def \
	  ECO_NETLIST=$(ECO_TOP_RESULTS)/7_3_route.v \
	    $(PNR) eco/finish.tcl > $(ECO_TOP_LOGS)/7_3_route_def.log; \
	  $(call extract,$(ECO_TOP_LEFS),$(ECO_TOP_RESULTS)/7_3_route.def,$(ECO_TOP_RESULTS)/7_3_route_rcx.spef); \
	  ECO_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
	  ECO_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_FF.lib' \
	  ECO_SDC=constraints/sru/func.sdc ECO_SPEF=$(ECO_TOP_RESULTS)/7_3_route_rcx.spef \
	  ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=8 ECO_BASE_LIST=$(ECO_TOP_RESULTS)/base_cells.txt \
	  ECO_IN_DB=$(ECO_TOP_RESULTS)/7_3_route.odb ECO_OUT_DB=$(ECO_TOP_RESULTS)/7_4_repair.odb \
	  ECO_ROUTING_LAYERS=$(TOP_FLOW)/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  ECO_DRC_REPORT=$(ECO_TOP_REPORTS)/7_4_repair_drc.rpt ECO_FILL_LIST=$(ECO_TOP_RESULTS)/fill_repair.txt \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' SRU_OUTLINE_TCL=$(TOP)/floorplan/outline.tcl \
	    $(PNR) eco/routed_repair.tcl > $(ECO_TOP_LOGS)/7_4_repair.log \
	    || { tail -20 $(ECO_TOP_LOGS)/7_4_repair.log; exit 1; }; \
	  grep 'Number of violations' $(ECO_TOP_LOGS)/7_4_repair.log | tail -1; \
	  grep '^eco repair' $(ECO_TOP_LOGS)/7_4_repair.log)

# Crosstalk bound: larger drivers in place on the paths that it fails, and
# delay on the scan inputs
eco-top-crosstalk: eco-top-repair
	$(call stage,eco_top_crosstalk,$(STAMPS)/eco_top_repair eco/crosstalk_top.tcl eco/crosstalk_hold.txt \
	    eco/wires.tcl eco/fill.tcl flow/extract.tcl constraints/sru/func.sdc tools/layout_settings.tcl \
	    $(ECO_TILE_VIEWS)/sru_tile_SS.lib $(ECO_TILE_VIEWS)/sru_tile.lef,\
	  $(OPENROAD_EXE) $(ECO_FILL_CELLS),\
	  ECO_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' ECO_LEFS='$(ECO_TOP_LEFS)' \
	  ECO_SDC=constraints/sru/func.sdc ECO_SIZING_ROUNDS=300 ECO_HOLD_DELAYS=eco/crosstalk_hold.txt \
	  ECO_IN_DB=$(ECO_TOP_RESULTS)/7_4_repair.odb ECO_OUT_DB=$(ECO_TOP_RESULTS)/7_5_crosstalk.odb \
	  ECO_ROUTING_LAYERS=$(TOP_FLOW)/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  ECO_DRC_REPORT=$(ECO_TOP_REPORTS)/7_5_crosstalk_drc.rpt ECO_FILL_LIST=$(ECO_TOP_RESULTS)/fill_crosstalk.txt \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_REPAIR_LIST=$(ECO_TOP_REPORTS)/7_5_crosstalk.txt \
	    $(PNR) eco/crosstalk_top.tcl > $(ECO_TOP_LOGS)/7_5_crosstalk.log \
	    || { tail -20 $(ECO_TOP_LOGS)/7_5_crosstalk.log; exit 1; }; \
	  grep '^crosstalk top' $(ECO_TOP_LOGS)/7_5_crosstalk.log)

# Final database, DEF, netlist, GDS with the tile ECO's own, extraction,
# timing in both modes and a picture
ORFS_ECO_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(TOP_CONFIG) SRU_BUILD=$(ECO_TOP) FLOW_VARIANT=eco SDC_FILE=$(CURDIR)/$(TOP_SDC) \
               SRU_TILE_LEF=$(ECO_TILE_VIEWS)/sru_tile.lef SRU_TILE_LIB_SS=$(ECO_TILE_VIEWS)/sru_tile_SS.lib \
               SRU_TILE_LIB_FF=$(ECO_TILE_VIEWS)/sru_tile_FF.lib SRU_TILE_GDS=$(ECO_TILE_VIEWS)/sru_tile.gds \
               DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(TOP_THREADS)

eco_top_report = for mode in func shift; do \
                   REPORT_DB=$(ECO_TOP_RESULTS)/6_final.odb REPORT_SDC=constraints/sru/$$mode.sdc \
                   REPORT_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
                   REPORT_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_FF.lib' \
                   REPORT_TILE_LIB_SS=$(ECO_TILE_VIEWS)/sru_tile_SS.lib REPORT_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
                   REPORT_PARASITICS=$(ECO_TOP_RESULTS)/6_final_rcx.spef REPORT_FILE=$(ECO_TOP_REPORTS)/6_final_$$mode.txt \
                   PLATFORM_DIR=$(PLATFORM_DIR) \
                   $(PNR) $(TOP_FLOW)/stage_report.tcl > $(ECO_TOP_LOGS)/6_final_$$mode.log \
                   || { tail -20 $(ECO_TOP_LOGS)/6_final_$$mode.log; exit 1; }; \
                   head -7 $(ECO_TOP_REPORTS)/6_final_$$mode.txt; \
                 done

eco-top-finish: eco-top-crosstalk
	$(call stage,eco_top_finish,$(STAMPS)/eco_top_crosstalk $(ECO_TILE_VIEWS)/sru_tile.gds $(ECO_TILE_VIEWS)/sru_tile.lef \
	    $(ECO_TILE_VIEWS)/sru_tile_SS.lib $(ECO_TILE_VIEWS)/sru_tile_FF.lib eco/finish.tcl flow/extract.tcl $(SPARE_CHECKS) \
	    $(TOP_FLOW)/gds_dedupe.py $(TOP_FLOW)/stage_report.tcl $(TOP_FLOW)/image.tcl,,\
	  ECO_IN_DB=$(ECO_TOP_RESULTS)/7_5_crosstalk.odb ECO_OUT_DB=$(ECO_TOP_RESULTS)/6_final.odb \
	  ECO_DEF=$(ECO_TOP_RESULTS)/6_final.def ECO_NETLIST=$(ECO_TOP_RESULTS)/6_final.v \
	    $(PNR) eco/finish.tcl > $(ECO_TOP_LOGS)/6_final.log || { tail -20 $(ECO_TOP_LOGS)/6_final.log; exit 1; }; \
	  python3 eco/check_spares.py --def $(ECO_TOP_RESULTS)/6_final.def --radius $(TOP_SPARE_RADIUS); \
	  python3 eco/spare_map.py $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/sru_spares.csv; \
	  mkdir -p $(ECO_TOP)/orfs/logs/asap7/sru/eco; \
	  $(ORFS_ECO_TOP) do-gds; \
	  klayout -zz -rd gds=$(ECO_TOP_RESULTS)/6_final.gds -rd tile=$(ECO_TILE_VIEWS)/sru_tile.gds \
	    -r $(TOP_FLOW)/gds_dedupe.py; \
	  $(call extract,$(ECO_TOP_LEFS),$(ECO_TOP_RESULTS)/6_final.def,$(ECO_TOP_RESULTS)/6_final_rcx.spef); \
	  $(eco_top_report); \
	  SRU_LEFS='$(ECO_TOP_LEFS)' SRU_DEF=$(ECO_TOP_RESULTS)/6_final.def SRU_IMAGE=$(ECO_TOP)/sru_routed.png \
	  SRU_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(ECO_TOP_LOGS)/6_final_image.log)

# Whole sign-off of the top's ECO, after the tile ECO's
ECO_TOP_SIGNOFF := signoff/sru_eco.toml signoff/sru.limits.toml signoff/designs/sru_eco.json \
                   $(wildcard signoff/pending) $(ECO_TOP_SOURCES)

.PHONY: eco-top-signoff

eco-top-signoff: eco-top-finish
	$(call stage,eco_top_signoff,$(STAMPS)/eco_top_finish $(STAMPS)/eco_tile_signoff $(ECO_TOP_SIGNOFF) \
	    $(sort $(wildcard $(ECO_SRC)/tb/*.sv $(ECO_SRC)/tb/models/*.sv)),,\
	  mkdir -p $(ECO_TOP_LOGS); \
	  signoff run signoff/sru_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 \
	    | tee $(ECO_TOP_LOGS)/signoff.log)

# The own checks of make signoff on the ECOs' layouts: each runs as on the
# base, with the ECOs' results, sign-offs and tile views named
ECO_CHECK_VARS = TILE_RESULTS=$(ECO_TILE_RESULTS) TOP_RESULTS=$(ECO_TOP_RESULTS) \
                 TOP_REPORTS=$(ECO_TOP_REPORTS) TOP_LOGS=$(ECO_TOP_LOGS) \
                 TILE_SIGNOFF_NAME=sru_tile_eco TOP_SIGNOFF_NAME=sru_eco \
                 TOP_TILE_ROUTED=$(ECO_TILE_VIEWS) BOUNDARY_VIEWS=$(ECO_TILE_VIEWS) \
                 CHECKS=$(CURDIR)/build/checks/eco TOP_CHAIN_ADDED=$(ECO_TOP_RESULTS)/chain.txt SCAN_UNCHAINED='spare_*' \
                 RELEASE_TARGETS_ARGS='--release-own-power-mw 5.25' XCHECK_RTL='$(ECO_TOP_SOURCES)'

.PHONY: eco-check-%

eco-check-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# Skew of the counters' registers to the control's own, at FF on the
# sign-off's parasitics once the sign-off has run on this layout
.PHONY: eco-counter-skew

eco-counter-skew:
	@test -f build/signoff/sru_eco/parasitics/FF.spef || { echo "eco-counter-skew: no sign-off parasitics of the top's ECO"; exit 1; }
	mkdir -p $(ECO_TOP_REPORTS)
	SKEW_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_FF.lib' SKEW_CORNER=FF \
	SKEW_DB=$(ECO_TOP_RESULTS)/6_final.odb SKEW_SPEF=build/signoff/sru_eco/parasitics/FF.spef \
	SKEW_SDC=constraints/sru/func.sdc SKEW_REPORT=$(ECO_TOP_REPORTS)/counter_skew.txt \
	  $(PNR) eco/counter_skew.tcl > $(ECO_TOP_LOGS)/counter_skew.log \
	  || { tail -20 $(ECO_TOP_LOGS)/counter_skew.log; exit 1; }
	cat $(ECO_TOP_REPORTS)/counter_skew.txt

# The locked bench as it is, on the changed RTL: the new offsets must not
# change any response that it checks. The copy is laid again with both
# patches afterwards.
.PHONY: eco-locked-bench

eco-locked-bench:
	@failed=0; \
	$(MAKE) --no-print-directory eco-sources ECO_PATCHES=eco/rtl.patch || failed=1; \
	test $$failed -ne 0 || signoff run signoff/sru_eco.toml --only design,bench --out $(CURDIR)/build/checks/eco_locked_bench \
	  || failed=1; \
	$(MAKE) --no-print-directory eco-sources || failed=1; \
	test $$failed -eq 0

# Hand-off of release 1.2: both ECOs' layouts, sign-offs and tile views
ECO_HANDOFF_VARS = $(ECO_CHECK_VARS) HANDOFF_TILE_NAME=sru_tile_eco HANDOFF_TOP_NAME=sru_eco \
                   HANDOFF_TILE_VIEW_DIR=$(ECO_TILE_VIEWS)
# the spare maps of both levels go with the views
ECO_HANDOFF_EXTRA = cp $(ECO_TILE_VIEWS)/sru_tile_spares.csv $(HANDOFF)/sru_tile/sru_tile_spares.csv; \
                    cp $(ECO_TOP_RESULTS)/sru_spares.csv $(HANDOFF)/sru/sru_spares.csv

.PHONY: handoff-eco

handoff-eco:
	$(MAKE) --no-print-directory handoff-tile handoff-top $(ECO_HANDOFF_VARS)
	$(ECO_HANDOFF_EXTRA)
	ls -l $(HANDOFF)/sru_tile $(HANDOFF)/sru
