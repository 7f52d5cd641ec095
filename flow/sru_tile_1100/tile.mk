# Tile of the 1.1 GHz grade (sru_tile_1100)
# Included from the Makefile after the 1.0 GHz part's, whose stage macro and
# libraries it uses. The grade has its own copy of release 1.5's sources,
# its own synthesis at 909 ps and its own layout; the spare groups, the
# spacing around the clock port and the final database follow the tile ECO
# of release 1.2.

GRADE := $(CURDIR)/build/grade
GRADE_SRC := build/grade/src
GRADE_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_1_5.patch eco/tb_1_5.patch eco/tb_buffer_1_5.patch

.PHONY: grade-sources

grade-sources:
	@rm -rf $(GRADE_SRC).new
	@mkdir -p $(GRADE_SRC).new
	@cp -r rtl tb $(GRADE_SRC).new/
	@for patch in $(GRADE_PATCHES); do \
	  patch -s -p1 -d $(GRADE_SRC).new < $$patch || { echo "grade-sources: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(GRADE_SRC)
	@mv $(GRADE_SRC).new $(GRADE_SRC)
	@echo "grade-sources: $(GRADE_PATCHES) applied in $(GRADE_SRC)"

G_TILE := $(CURDIR)/build/sru_tile_1100
G_TILE_RTL = $(addprefix $(GRADE_SRC)/,$(TILE_RTL))
G_TILE_SDC_DIR := constraints/sru_tile_1100
G_TILE_FLOW_SDC := $(G_TILE_SDC_DIR)/flow.sdc
G_TILE_SDC := $(G_TILE_FLOW_SDC) $(G_TILE_SDC_DIR)/func.sdc $(G_TILE_SDC_DIR)/shift.sdc $(G_TILE_SDC_DIR)/port_reference.tcl
G_TILE_NETLIST := $(G_TILE)/synth/sru_tile.v
G_TILE_RESULTS := $(G_TILE)/results/asap7/sru_tile/base
G_TILE_REPORTS := $(G_TILE)/reports/asap7/sru_tile/base
G_TILE_LOGS := $(G_TILE)/logs/asap7/sru_tile/base
G_TILE_CONFIG := flow/sru_tile_1100/config.mk

G_TILE_THREADS := 6

# At medium effort the 909 ps netlist grows 3.9% over the 1.0 GHz one, which
# would start the kept outline at 62.4%. High effort, best of four seeds,
# builds it no larger than the 1.0 GHz one.
G_TILE_SYNTH_EFFORT := high

ORFS_G_TILE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/$(G_TILE_CONFIG) WORK_HOME=$(G_TILE) \
              DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(G_TILE_THREADS)

g_tile_def = ODB_FILE=$(G_TILE_RESULTS)/$(1).odb DEF_FILE=$(G_TILE_RESULTS)/$(1).def \
             $(PNR) $(FLOW_HOME)/scripts/write_def.tcl > $(G_TILE)/logs/$(1).def.log

g_tile_check_sdc = for sdc in $(G_TILE_SDC_DIR)/flow.sdc $(G_TILE_SDC_DIR)/func.sdc $(G_TILE_SDC_DIR)/shift.sdc; do \
                     CHECK_DB=$(G_TILE_RESULTS)/$(1).odb CHECK_LIBS='$(SS_LIBS)' CHECK_SDC=$$sdc CHECK_ENDPOINTS=$(2) \
                     $(PNR) flow/check_sdc.tcl > $(G_TILE)/logs/$(1).$$(basename $$sdc .sdc).check.log \
                     || { tail -20 $(G_TILE)/logs/$(1).$$(basename $$sdc .sdc).check.log; exit 1; }; \
                   done

# $(call g_tile_timing,RESULTS,STAGE,PARASITICS,MODES,REPORTS,LOGS)
g_tile_timing = $(foreach mode,$(4),$(foreach corner,SS FF,\
                  REPORT_DB=$(1)/$(2).odb REPORT_LIBS='$(call tile_libs,$(corner))' \
                  REPORT_CORNER=$(corner) REPORT_SDC=$(G_TILE_SDC_DIR)/$(mode).sdc REPORT_TREE=1 \
                  REPORT_PARASITICS=$(3) REPORT_FILE=$(5)/$(2)_timing_$(mode)_$(corner).txt \
                  $(PNR) flow/report_timing.tcl > $(6)/$(2)_timing_$(mode)_$(corner).log \
                  || { tail -20 $(6)/$(2)_timing_$(mode)_$(corner).log; exit 1; }; \
                  head -6 $(5)/$(2)_timing_$(mode)_$(corner).txt;)) \
                echo "timing: $(5)"

.PHONY: synth-tile-1100 floorplan-tile-1100 place-tile-1100 check-tile-1100-floorplan cts-tile-1100 \
        route-tile-1100 gds-tile-1100

synth-tile-1100: grade-sources
	$(call stage,tile1100_synth,$(G_TILE_RTL) $(G_TILE_FLOW_SDC) $(G_TILE_SDC_DIR)/port_reference.tcl \
	    tools/synth.tcl tools/synth_tries.tcl tools/tools.mk tools/grade.mk,$(SS_LIBS) $(SYNTH_DONT_USE) $(G_TILE_SYNTH_EFFORT),\
	  mkdir -p $(G_TILE)/synth; \
	  SYNTH_EFFORT=$(G_TILE_SYNTH_EFFORT) SYNTH_TOP=sru_tile SYNTH_SOURCES='$(G_TILE_RTL)' SYNTH_SDC=$(G_TILE_FLOW_SDC) \
	  SYNTH_RESULTS=$(G_TILE)/synth SYNTH_LIBS='$(SS_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  $(SYNTH_GRADE) 2>&1 | tee $(G_TILE)/synth/synth.log)

floorplan-tile-1100: synth-tile-1100
	$(call stage,tile1100_floorplan,$(STAMPS)/tile1100_synth $(G_TILE_NETLIST) $(G_TILE_SDC) $(TILE_FLOORPLAN) $(G_TILE_CONFIG),\
	  $(SS_LIBS) $(LAYOUT_DONT_USE) $(OPENROAD_EXE),\
	  mkdir -p $(G_TILE)/logs $(G_TILE_RESULTS); cp $(G_TILE_SDC_DIR)/port_reference.tcl $(G_TILE_RESULTS)/; \
	  $(ORFS_G_TILE) do-yosys; \
	  $(ORFS_G_TILE) do-1_synth; \
	  $(ORFS_G_TILE) do-floorplan; \
	  $(call g_tile_def,2_floorplan); \
	  $(call g_tile_check_sdc,2_floorplan,0))

place-tile-1100: floorplan-tile-1100
	$(call stage,tile1100_place,$(STAMPS)/tile1100_floorplan $(TILE_PLACE),,\
	  $(ORFS_G_TILE) do-place; \
	  $(call g_tile_def,3_place); \
	  $(call g_tile_check_sdc,3_place,1); \
	  REPORT_DB=$(G_TILE_RESULTS)/3_place.odb REPORT_LIBS='$(SS_LIBS)' \
	  REPORT_SDC=$(G_TILE_SDC_DIR)/func.sdc REPORT_FILE=$(G_TILE_REPORTS)/3_place_timing.txt \
	  $(PNR) flow/report_timing.tcl > $(G_TILE)/logs/3_place_timing.log; \
	  cat $(G_TILE_REPORTS)/3_place_timing.txt)

check-tile-1100-floorplan: place-tile-1100
	python3 flow/check_floorplan.py --def $(G_TILE_RESULTS)/3_place.def --config flow/sru_tile/config.mk

cts-tile-1100: place-tile-1100
	$(call stage,tile1100_cts,$(STAMPS)/tile1100_place flow/sru_tile_1100/cts_repair.tcl tools/tile_repair_options.tcl,,\
	  $(ORFS_G_TILE) do-cts; \
	  $(call g_tile_def,4_cts); \
	  $(call g_tile_check_sdc,4_cts,1); \
	  $(call g_tile_timing,$(G_TILE_RESULTS),4_cts,placement,func,$(G_TILE_REPORTS),$(G_TILE)/logs))

route-tile-1100: cts-tile-1100
	$(call stage,tile1100_route,$(STAMPS)/tile1100_cts $(TILE_ROUTE),,\
	  rm -f $(G_TILE_REPORTS)/congestion*.rpt; \
	  $(ORFS_G_TILE) do-5_1_grt; \
	  python3 flow/check_congestion.py --log $(G_TILE_LOGS)/5_1_grt.log --reports $(G_TILE_REPORTS); \
	  $(ORFS_G_TILE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; \
	  $(call g_tile_def,5_route); \
	  grep 'Number of violations' $(G_TILE_LOGS)/5_2_route.log | tail -1; \
	  $(call extract,$(TILE_LEFS),$(G_TILE_RESULTS)/5_route.def,$(G_TILE_RESULTS)/5_route.spef); \
	  $(call g_tile_timing,$(G_TILE_RESULTS),5_route,$(G_TILE_RESULTS)/5_route.spef,func,$(G_TILE_REPORTS),$(G_TILE)/logs))

gds-tile-1100: route-tile-1100
	$(call stage,tile1100_finish,$(STAMPS)/tile1100_route,,\
	  $(ORFS_G_TILE) do-finish)

# Spare groups, their routes and the spacing around the clock port, as the
# tile ECO of release 1.2 adds them, then the Vt recovery and the final
# database, which the flow's GDS step takes from the final variant
G_TILE_FINAL := $(G_TILE)/results/asap7/sru_tile/final
G_TILE_FINAL_REPORTS := $(G_TILE)/reports/asap7/sru_tile/final
G_TILE_FINAL_LOGS := $(G_TILE)/logs/final

# Vt recovery margins (ps): setup on the plain extraction and in the
# crosstalk bound, and the least slack left at a returned cell's pins
G_TILE_VT_PLAIN_MARGIN := 25
G_TILE_VT_BOUND_MARGIN := 3
G_TILE_VT_GUARD := 0.5

ORFS_G_TILE_FINAL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(CURDIR)/$(G_TILE_CONFIG) WORK_HOME=$(G_TILE) FLOW_VARIANT=final \
                    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(G_TILE_THREADS)

.PHONY: spares-tile-1100 vt-tile-1100 finish-tile-1100

spares-tile-1100: gds-tile-1100
	$(call stage,tile1100_spares,$(STAMPS)/tile1100_finish eco/spares.tcl eco/fill.tcl eco/tile_spares.tcl \
	    eco/route.tcl eco/crosstalk_tile.tcl eco/wires.tcl flow/sru_tile/fastroute.tcl,\
	  $(OPENROAD_EXE) $(TILE_SPARE_RADIUS) $(ECO_FILL_CELLS),\
	  mkdir -p $(G_TILE_FINAL) $(G_TILE_FINAL_REPORTS) $(G_TILE_FINAL_LOGS); \
	  SPARES_IN=$(G_TILE_RESULTS)/6_final.odb SPARES_OUT=$(G_TILE_FINAL)/7_1_spares.odb \
	  SPARES_FILL_LIST=$(G_TILE_FINAL)/fill.txt SPARES_RADIUS=$(TILE_SPARE_RADIUS) \
	    $(PNR) eco/tile_spares.tcl > $(G_TILE_FINAL_LOGS)/7_1_spares.log \
	    || { tail -20 $(G_TILE_FINAL_LOGS)/7_1_spares.log; exit 1; }; \
	  grep '^tile spares' $(G_TILE_FINAL_LOGS)/7_1_spares.log; \
	  ECO_IN_DB=$(G_TILE_FINAL)/7_1_spares.odb ECO_OUT_DB=$(G_TILE_FINAL)/7_2_route.odb \
	  ECO_ROUTING_LAYERS=flow/sru_tile/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	  ECO_DRC_REPORT=$(G_TILE_FINAL_REPORTS)/7_2_route_drc.rpt ECO_FILL_LIST=$(G_TILE_FINAL)/fill.txt \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' \
	    $(PNR) eco/route.tcl > $(G_TILE_FINAL_LOGS)/7_2_route.log \
	    || { tail -20 $(G_TILE_FINAL_LOGS)/7_2_route.log; exit 1; }; \
	  grep 'Number of violations' $(G_TILE_FINAL_LOGS)/7_2_route.log | tail -1 | grep -q 'violations = 0\.$$' \
	    || { echo "spares-tile-1100: the routed tile has violations"; exit 1; }; \
	  ECO_IN_DB=$(G_TILE_FINAL)/7_2_route.odb ECO_OUT_DB=$(G_TILE_FINAL)/7_3_crosstalk.odb \
	  ECO_ROUTING_LAYERS=flow/sru_tile/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	  ECO_DRC_REPORT=$(G_TILE_FINAL_REPORTS)/7_3_crosstalk_drc.rpt ECO_FILL_LIST=$(G_TILE_FINAL)/fill_crosstalk.txt \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_REPAIR_LIST=$(G_TILE_FINAL_REPORTS)/7_3_crosstalk.txt \
	  ECO_CLOCK_PORT=clk ECO_CLOCK_SPACING='*12' \
	    $(PNR) eco/crosstalk_tile.tcl > $(G_TILE_FINAL_LOGS)/7_3_crosstalk.log \
	    || { tail -20 $(G_TILE_FINAL_LOGS)/7_3_crosstalk.log; exit 1; }; \
	  grep '^crosstalk tile' $(G_TILE_FINAL_LOGS)/7_3_crosstalk.log)

# SLVT cells go back to LVT where the routed tile keeps its margins
vt-tile-1100: spares-tile-1100
	$(call stage,tile1100_vt,$(STAMPS)/tile1100_spares flow/vt_recovery.tcl flow/coupling_spef.py flow/extract.tcl $(G_TILE_SDC),\
	  $(call tile_libs,SS) $(G_TILE_VT_PLAIN_MARGIN) $(G_TILE_VT_BOUND_MARGIN) $(G_TILE_VT_GUARD),\
	  ECO_IN_DB=$(G_TILE_FINAL)/7_3_crosstalk.odb ECO_DEF=$(G_TILE_FINAL)/7_3_crosstalk.def \
	  ECO_NETLIST=$(G_TILE_FINAL)/7_3_crosstalk.v \
	    $(PNR) eco/finish.tcl > $(G_TILE_FINAL_LOGS)/7_3_crosstalk.def.log; \
	  $(call extract,$(TILE_LEFS),$(G_TILE_FINAL)/7_3_crosstalk.def,$(G_TILE_FINAL)/7_3_crosstalk.spef); \
	  python3 flow/coupling_spef.py --factor 2 $(G_TILE_FINAL)/7_3_crosstalk.spef $(G_TILE_FINAL)/7_3_late.spef; \
	  python3 flow/coupling_spef.py --factor 0 $(G_TILE_FINAL)/7_3_crosstalk.spef $(G_TILE_FINAL)/7_3_early.spef; \
	  VT_LIBS='$(call tile_libs,SS)' VT_DB=$(G_TILE_FINAL)/7_3_crosstalk.odb VT_SDC=$(G_TILE_SDC_DIR)/func.sdc \
	  VT_SPEF=$(G_TILE_FINAL)/7_3_crosstalk.spef VT_SPEF_LATE=$(G_TILE_FINAL)/7_3_late.spef \
	  VT_SPEF_EARLY=$(G_TILE_FINAL)/7_3_early.spef VT_SETUP_UNCERTAINTY=30 \
	  VT_PLAIN_MARGIN=$(G_TILE_VT_PLAIN_MARGIN) VT_BOUND_MARGIN=$(G_TILE_VT_BOUND_MARGIN) VT_GUARD=$(G_TILE_VT_GUARD) \
	  VT_LIST=$(G_TILE_FINAL_REPORTS)/7_4_vt_returned.txt VT_OUT_DB=$(G_TILE_FINAL)/7_4_vt.odb \
	    $(PNR) flow/vt_recovery.tcl > $(G_TILE_FINAL_LOGS)/7_4_vt.log \
	    || { tail -20 $(G_TILE_FINAL_LOGS)/7_4_vt.log; exit 1; }; \
	  grep '^vt recovery' $(G_TILE_FINAL_LOGS)/7_4_vt.log)

# Final database, DEF and netlist, the merged GDS, extraction, timing in
# both modes, the loop report and a picture
finish-tile-1100: vt-tile-1100
	$(call stage,tile1100_final,$(STAMPS)/tile1100_vt eco/finish.tcl flow/extract.tcl flow/report_timing.tcl \
	    flow/loop_report.tcl $(TILE_FINISH),$(call tile_libs,SS) $(call tile_libs,FF),\
	  ECO_IN_DB=$(G_TILE_FINAL)/7_4_vt.odb ECO_OUT_DB=$(G_TILE_FINAL)/6_final.odb \
	  ECO_DEF=$(G_TILE_FINAL)/6_final.def ECO_NETLIST=$(G_TILE_FINAL)/6_final.v \
	    $(PNR) eco/finish.tcl > $(G_TILE_FINAL_LOGS)/6_final.log || { tail -20 $(G_TILE_FINAL_LOGS)/6_final.log; exit 1; }; \
	  mkdir -p $(G_TILE)/logs/asap7/sru_tile/final; \
	  $(ORFS_G_TILE_FINAL) do-gds; \
	  $(call extract,$(TILE_LEFS),$(G_TILE_FINAL)/6_final.def,$(G_TILE_FINAL)/6_final_rcx.spef); \
	  $(call g_tile_timing,$(G_TILE_FINAL),6_final,$(G_TILE_FINAL)/6_final_rcx.spef,func shift,$(G_TILE_FINAL_REPORTS),$(G_TILE_FINAL_LOGS)); \
	  LOOP_DB=$(G_TILE_FINAL)/6_final.odb LOOP_LIBS='$(call tile_libs,SS)' LOOP_SDC=$(G_TILE_SDC_DIR)/func.sdc \
	  LOOP_SPEF=$(G_TILE_FINAL)/6_final_rcx.spef LOOP_REPORT=$(G_TILE_FINAL_REPORTS)/loop_report.txt \
	  $(PNR) flow/loop_report.tcl > $(G_TILE_FINAL_LOGS)/loop_report.log \
	  || { tail -20 $(G_TILE_FINAL_LOGS)/loop_report.log; exit 1; }; \
	  head -12 $(G_TILE_FINAL_REPORTS)/loop_report.txt; \
	  python3 flow/check_vt_mix.py $(G_TILE_FINAL)/6_final.def; \
	  TILE_LEFS='$(TILE_LEFS)' TILE_DEF=$(G_TILE_FINAL)/6_final.def TILE_IMAGE=$(G_TILE)/sru_tile_1100_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/sru_tile/image.tcl \
	    > $(G_TILE_FINAL_LOGS)/image.log)

# The whole sign-off of the grade's tile, one run at a time on the machine
G_TILE_SIGNOFF := signoff/sru_tile_1100.toml signoff/sru_tile_1100.limits.toml signoff/designs/sru_tile_1100.json \
                  $(wildcard signoff/pending) $(G_TILE_SDC) $(BENCH_FILES)

.PHONY: signoff-tile-1100 views-tile-1100

signoff-tile-1100: finish-tile-1100
	$(call stage,tile1100_signoff,$(STAMPS)/tile1100_final $(G_TILE_SIGNOFF) \
	    $(sort $(wildcard $(GRADE_SRC)/rtl/*.sv $(GRADE_SRC)/tb/*.sv)),,\
	  signoff run signoff/sru_tile_1100.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 \
	    | tee $(G_TILE_FINAL_LOGS)/signoff.log)

# Views for the grade's top, as the tile ECO's are made, from the final
# layout once its sign-off has run on it, with the sign-off's parasitics.
# The views' SDC reads the port reference from beside it. CI, which routes
# no tile, lays the top out on abstracts of the placed tile instead
# (G_TILE_VIEW_KIND=abstract).
G_TILE_VIEW_KIND ?= views
G_TILE_VIEWS := $(G_TILE)/$(G_TILE_VIEW_KIND)
G_TILE_VIEW_STEP := $(if $(filter abstract,$(G_TILE_VIEW_KIND)),abstract-tile-1100,views-tile-1100)
G_TILE_VIEW_GDS := $(if $(filter abstract,$(G_TILE_VIEW_KIND)),,$(G_TILE_VIEWS)/sru_tile.gds)
G_TILE_SIGNED = $(call signed_off,sru_tile_1100,$(G_TILE_FINAL)/6_final.def)
G_TILE_SPEF = build/signoff/sru_tile_1100/parasitics/$(1).spef

views-tile-1100: finish-tile-1100
	$(call stage,tile1100_views,$(STAMPS)/tile1100_final $(G_TILE_SDC) $(TILE_VIEWS) $(SPARE_CHECKS) flow/latest_register.tcl \
	    $(foreach corner,SS TT FF,$(call G_TILE_SPEF,$(corner))),\
	  $(call tile_libs,SS) $(call tile_libs,TT) $(call tile_libs,FF) $(OPENROAD_EXE) $(TILE_SPARE_RADIUS),\
	  test -n "$(G_TILE_SIGNED)" || { echo "views-tile-1100: the grade tile's sign-off has not run on this layout"; exit 1; }; \
	  python3 eco/check_spares.py --def $(G_TILE_FINAL)/6_final.def --radius $(TILE_SPARE_RADIUS); \
	  mkdir -p $(G_TILE_VIEWS); \
	  python3 eco/spare_map.py $(G_TILE_FINAL)/6_final.def $(G_TILE_VIEWS)/sru_tile_spares.csv; \
	  sed '/^ *set_driving_cell/d' $(G_TILE_FLOW_SDC) > $(G_TILE_VIEWS)/sru_tile.sdc; \
	  cp $(G_TILE_SDC_DIR)/port_reference.tcl $(G_TILE_VIEWS)/; \
	  $(foreach corner,SS TT FF,\
	    VIEWS_DB=$(G_TILE_FINAL)/6_final.odb VIEWS_SPEF=$(call G_TILE_SPEF,$(corner)) \
	    VIEWS_SDC=$(G_TILE_VIEWS)/sru_tile.sdc VIEWS_LIBS='$(call tile_libs,$(corner))' \
	    VIEWS_CORNER=$(corner) VIEWS_DIR=$(G_TILE_VIEWS) \
	    $(PNR) flow/sru_tile/views.tcl > $(G_TILE_VIEWS)/$(corner).log \
	    || { tail -20 $(G_TILE_VIEWS)/$(corner).log; exit 1; };) \
	  python3 flow/sru_tile/clear_pins.py $(G_TILE_VIEWS)/sru_tile_covered.lef $(G_TILE_VIEWS)/sru_tile.lef; \
	  cp $(G_TILE_FINAL)/6_final.gds $(G_TILE_VIEWS)/sru_tile.gds; \
	  cp $(G_TILE_FINAL)/6_final.v $(G_TILE_VIEWS)/sru_tile.v; \
	  cp $(call G_TILE_SPEF,SS) $(G_TILE_VIEWS)/sru_tile.spef; \
	  LATEST_LIBS='$(call tile_libs,SS)' LATEST_NETLIST=build/signoff/sru_tile_1100/layout/final.v \
	  LATEST_SPEF=$(call G_TILE_SPEF,SS) LATEST_SDC=$(G_TILE_VIEWS)/sru_tile.sdc \
	    $(PNR) flow/latest_register.tcl > $(G_TILE_VIEWS)/latest_register.log \
	    || { tail -20 $(G_TILE_VIEWS)/latest_register.log; exit 1; }; \
	  grep '^latest register' $(G_TILE_VIEWS)/latest_register.log; \
	  sed -n 's/^latest register: .* offset \(-*[0-9.]*\) ps$$/\1/p' $(G_TILE_VIEWS)/latest_register.log \
	    > $(G_TILE_VIEWS)/latency_offset.txt; \
	  test -s $(G_TILE_VIEWS)/latency_offset.txt; \
	  ls -l $(G_TILE_VIEWS))

.PHONY: abstract-tile-1100 early-tile-1100

abstract-tile-1100: place-tile-1100
	$(call stage,tile1100_abstract,$(G_TILE_RESULTS)/3_place.odb $(G_TILE_SDC) $(TOP_FLOW)/abstract.tcl \
	    flow/sru_tile/clear_pins.py,\
	  $(call corner_libs,SS) $(call corner_libs,TT) $(call corner_libs,FF) $(OPENROAD_EXE),\
	  mkdir -p $(G_TILE)/abstract; \
	  sed '/^ *set_driving_cell/d' $(G_TILE_FLOW_SDC) > $(G_TILE)/abstract/sru_tile.sdc; \
	  cp $(G_TILE_SDC_DIR)/port_reference.tcl $(G_TILE)/abstract/ \
	  $(foreach corner,SS TT FF,; \
	    ABSTRACT_DB=$(G_TILE_RESULTS)/3_place.odb ABSTRACT_SDC=$(G_TILE)/abstract/sru_tile.sdc \
	    ABSTRACT_LIBS='$(call corner_libs,$(corner))' ABSTRACT_CORNER=$(corner) ABSTRACT_DIR=$(G_TILE)/abstract \
	    $(PNR) $(TOP_FLOW)/abstract.tcl > $(G_TILE)/abstract/$(corner).log \
	    || { tail -20 $(G_TILE)/abstract/$(corner).log; exit 1; }); \
	  python3 flow/sru_tile/clear_pins.py $(G_TILE)/abstract/sru_tile_covered.lef $(G_TILE)/abstract/sru_tile.lef)

# Constraints and taps of the placed tile, as CI holds the 1.0 GHz tile
early-tile-1100: place-tile-1100
	signoff run signoff/sru_tile_1100.toml --early $(G_TILE_RESULTS)/3_place.def

# Scan shift of the final tile: every chain flushed through the routed
# netlist, spare flops off the chains, with each chain's length and whether
# it inverts
.PHONY: scan-shift-tile-1100

scan-shift-tile-1100: private NUM_CORES := 2

scan-shift-tile-1100:
	python3 flow/scan_shift.py --netlist $(G_TILE_FINAL)/6_final.v --top sru_tile --chains 8 \
	  --work $(G_TILE)/scan --simulator '$(SIM_NETLIST)' --unchained 'spare_*'
