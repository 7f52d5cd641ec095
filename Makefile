# Bohol-SRU synthesis and layout

include tools/tools.mk
include tools/grade.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.NOTPARALLEL:

# Six threads for the tile, four for the top and two for the checks. The
# counts are fixed, because the placer and router give the same result only
# at the same thread count.
export NUM_CORES := 6

# The sign-off runs alone and takes every core
SIGNOFF_CORES := $(shell nproc)

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib

# Cells that synthesis leaves out: the platform's small cells, scan flops
# (the layout swaps them in) and flops or latches with no scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL*
# Cells that the layout's repair leaves out: after the swap every flop is a
# scan flop, and no plain one may come back
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*

STAMPS := $(CURDIR)/build/stamps
$(shell mkdir -p $(STAMPS))

# $(call stage,NAME,FILES,SETTINGS,COMMANDS) runs the commands unless the
# sha256 of the files, the settings and the commands themselves equals the
# stamp of the last run. The commands are written out with the checkout's
# path taken off, so that a stage reruns when its own recipe changes and not
# when another part of the Makefile does. The time it took goes to
# stage_times.txt beside the stamps.
define stage
	$(file >$(STAMPS)/$(1).recipe,$(subst $(CURDIR)/,,$(4)))
	@key=$$( { sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; sha256sum < $(STAMPS)/$(1).recipe; } \
	         | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$SECONDS; \
	  $(4); \
	  echo "$(1): $$((SECONDS - start)) s" | tee -a $(STAMPS)/stage_times.txt; \
	  echo $$key > $(STAMPS)/$(1); \
	fi
endef

# Tile
TILE := $(CURDIR)/build/sru_tile
TILE_RTL := rtl/sru_pkg.sv rtl/sru_clock_gate.sv rtl/sru_tile_lane.sv \
            rtl/sru_tile_modulus.sv rtl/sru_tile_reducer.sv rtl/sru_tile.sv
TILE_FLOW_SDC := constraints/sru_tile/flow.sdc
TILE_SDC := $(TILE_FLOW_SDC) constraints/sru_tile/func.sdc constraints/sru_tile/shift.sdc
TILE_NETLIST := $(TILE)/synth/sru_tile.v
TILE_RESULTS := $(TILE)/results/asap7/sru_tile/base
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_REPORTS := $(TILE)/reports/asap7/sru_tile/base
TILE_LOGS := $(TILE)/logs/asap7/sru_tile/base
TILE_FLOORPLAN := flow/sru_tile/config.mk flow/sru_tile/layer_rc.tcl tools/layout_settings.tcl flow/sru_tile/fastroute.tcl \
                  flow/sru_tile/pdn.tcl flow/sru_tile/pdn_pins.tcl flow/scan_swap.tcl \
                  flow/check_layout.tcl flow/check_sdc.tcl
TILE_PLACE := flow/sru_tile/port_registers.tcl flow/sru_tile/port_buffers.tcl flow/sru_tile/pins.tcl \
              flow/scan_stitch.tcl flow/report_timing.tcl
TILE_CTS := flow/sru_tile/cts_repair.tcl
TILE_ROUTE := flow/check_congestion.py flow/extract.tcl
TILE_FINISH := flow/sru_tile/image.tcl flow/loop_report.tcl
TILE_VIEWS := flow/sru_tile/views.tcl flow/sru_tile/clear_pins.py
# The bench and its vectors, which both sign-offs run
BENCH_FILES := $(sort $(wildcard tb/*.sv tb/models/*.sv tests/cases/*.hex))
TILE_SIGNOFF := signoff/sru_tile.toml signoff/sru_tile.limits.toml signoff/designs/sru_tile.json \
                $(wildcard signoff/pending) $(TILE_RTL) $(BENCH_FILES)

ORFS_TILE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/sru_tile/config.mk WORK_HOME=$(TILE) \
            DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(NUM_CORES)

# $(call def,STAGE) writes the DEF of a stage's database beside it
def = ODB_FILE=$(TILE_RESULTS)/$(1).odb DEF_FILE=$(TILE_RESULTS)/$(1).def \
      $(PNR) $(FLOW_HOME)/scripts/write_def.tcl > $(TILE)/logs/$(1).def.log

# $(call check_sdc,STAGE,ENDPOINTS) holds every SDC of the tile to a stage's
# database, with the check of unconstrained endpoints if ENDPOINTS is 1
check_sdc = for sdc in $(TILE_SDC); do \
              CHECK_DB=$(TILE_RESULTS)/$(1).odb CHECK_LIBS='$(SS_LIBS)' CHECK_SDC=$$sdc CHECK_ENDPOINTS=$(2) \
              $(PNR) flow/check_sdc.tcl > $(TILE)/logs/$(1).$$(basename $$sdc .sdc).check.log \
              || { tail -20 $(TILE)/logs/$(1).$$(basename $$sdc .sdc).check.log; exit 1; }; \
            done

.PHONY: synth-tile floorplan-tile place-tile check-tile-floorplan cts-tile route-tile gds-tile \
        finish-tile views-tile signoff-tile

synth-tile:
	$(call stage,tile_synth,$(TILE_RTL) $(TILE_FLOW_SDC) tools/synth.tcl tools/tools.mk,\
	  $(SS_LIBS) $(SYNTH_DONT_USE),\
	  mkdir -p $(TILE)/synth; \
	  SYNTH_TOP=sru_tile SYNTH_SOURCES='$(TILE_RTL)' SYNTH_SDC=$(TILE_FLOW_SDC) \
	  SYNTH_RESULTS=$(TILE)/synth SYNTH_LIBS='$(SS_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  $(SYNTH) 2>&1 | tee $(TILE)/synth/synth.log)

floorplan-tile: synth-tile
	$(call stage,tile_floorplan,$(STAMPS)/tile_synth $(TILE_NETLIST) $(TILE_SDC) $(TILE_FLOORPLAN),\
	  $(SS_LIBS) $(LAYOUT_DONT_USE) $(OPENROAD_EXE),\
	  mkdir -p $(TILE)/logs; \
	  $(ORFS_TILE) do-yosys; \
	  $(ORFS_TILE) do-1_synth; \
	  $(ORFS_TILE) do-floorplan; \
	  $(call def,2_1_floorplan); \
	  $(call def,2_floorplan); \
	  $(call check_sdc,2_floorplan,0))

place-tile: floorplan-tile
	$(call stage,tile_place,$(STAMPS)/tile_floorplan $(TILE_PLACE),,\
	  $(ORFS_TILE) do-place; \
	  for step in 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_place; do \
	    $(call def,$$step); \
	  done; \
	  $(call check_sdc,3_place,1); \
	  REPORT_DB=$(TILE_RESULTS)/3_place.odb REPORT_LIBS='$(SS_LIBS)' \
	  REPORT_SDC=constraints/sru_tile/func.sdc REPORT_FILE=$(TILE_REPORTS)/3_place_timing.txt \
	  $(PNR) flow/report_timing.tcl > $(TILE)/logs/3_place_timing.log; \
	  cat $(TILE_REPORTS)/3_place_timing.txt)

# Runs every time, on the placed tile and the flow's settings
check-tile-floorplan: place-tile
	python3 flow/check_floorplan.py --def $(TILE_RESULTS)/3_place.def --config flow/sru_tile/config.mk

# $(call tile_libs,CORNER) lists the cell libraries of one corner, every Vt
tile_libs = $(foreach vt,RVT LVT SLVT,$(filter-out %_250407.lib.gz,\
              $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*))))

# $(call extract,LEFS,DEF,SPEF) extracts a routed layout from its DEF with
# OpenROAD, as the sign-off does
extract = EXTRACT_LEFS='$(1)' EXTRACT_DEF=$(2) EXTRACT_SPEF=$(3) \
          openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/extract.tcl > $(3:.spef=.extract.log) \
          || { tail -5 $(3:.spef=.extract.log); exit 1; }

# $(call tile_timing,STAGE,PARASITICS,MODES) times a stage behind the tree in
# each mode, setup and hold at the slow corner and hold at the fast one, each
# corner in a session of its own
tile_timing = $(foreach mode,$(3),$(foreach corner,SS FF,\
                REPORT_DB=$(TILE_RESULTS)/$(1).odb REPORT_LIBS='$(call tile_libs,$(corner))' \
                REPORT_CORNER=$(corner) REPORT_SDC=constraints/sru_tile/$(mode).sdc REPORT_TREE=1 \
                REPORT_PARASITICS=$(2) REPORT_FILE=$(TILE_REPORTS)/$(1)_timing_$(mode)_$(corner).txt \
                $(PNR) flow/report_timing.tcl > $(TILE)/logs/$(1)_timing_$(mode)_$(corner).log \
                || { tail -20 $(TILE)/logs/$(1)_timing_$(mode)_$(corner).log; exit 1; }; \
                head -6 $(TILE_REPORTS)/$(1)_timing_$(mode)_$(corner).txt;)) \
              tail -5 $(TILE_REPORTS)/$(1)_timing_$(word 1,$(3))_SS.txt

cts-tile: place-tile
	$(call stage,tile_cts,$(STAMPS)/tile_place $(TILE_CTS),,\
	  $(ORFS_TILE) do-cts; \
	  $(call def,4_cts); \
	  $(call check_sdc,4_cts,1); \
	  $(call tile_timing,4_cts,placement,func))

# Detailed routing starts only once the global route shows no overflow. The
# router writes a congestion report only where there is overflow and leaves
# older ones in place, so these go first.
route-tile: cts-tile
	$(call stage,tile_route,$(STAMPS)/tile_cts $(TILE_ROUTE),,\
	  rm -f $(TILE_REPORTS)/congestion*.rpt; \
	  $(ORFS_TILE) do-5_1_grt; \
	  $(call def,5_1_grt); \
	  python3 flow/check_congestion.py --log $(TILE_LOGS)/5_1_grt.log \
	    --reports $(TILE_REPORTS); \
	  $(ORFS_TILE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; \
	  for step in 5_2_route 5_route; do \
	    $(call def,$$step); \
	  done; \
	  grep 'Number of violations' $(TILE_LOGS)/5_2_route.log | tail -1; \
	  grep 'ANT-000[12]' $(TILE_LOGS)/5_2_route.log | tail -2; \
	  $(call extract,$(TILE_LEFS),$(TILE_RESULTS)/5_route.def,$(TILE_RESULTS)/5_route.spef); \
	  $(call tile_timing,5_route,$(TILE_RESULTS)/5_route.spef,func))

# Final database, its DEF and SPEF, the merged GDS, a picture and the loop report
gds-tile: route-tile
	$(call stage,tile_finish,$(STAMPS)/tile_route $(TILE_FINISH),,\
	  $(ORFS_TILE) do-finish; \
	  $(ORFS_TILE) do-gds; \
	  $(call extract,$(TILE_LEFS),$(TILE_RESULTS)/6_final.def,$(TILE_RESULTS)/6_final_rcx.spef); \
	  $(call tile_timing,6_final,$(TILE_RESULTS)/6_final_rcx.spef,func shift); \
	  LOOP_DB=$(TILE_RESULTS)/6_final.odb LOOP_LIBS='$(call tile_libs,SS)' LOOP_SDC=constraints/sru_tile/func.sdc \
	  LOOP_SPEF=$(TILE_RESULTS)/6_final_rcx.spef LOOP_REPORT=$(TILE_REPORTS)/loop_report.txt \
	  $(PNR) flow/loop_report.tcl > $(TILE)/logs/loop_report.log \
	  || { tail -20 $(TILE)/logs/loop_report.log; exit 1; }; \
	  head -12 $(TILE_REPORTS)/loop_report.txt; \
	  TILE_LEFS='$(TILE_LEFS)' TILE_DEF=$(TILE_RESULTS)/6_final.def TILE_IMAGE=$(TILE)/sru_tile_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/sru_tile/image.tcl \
	    > $(TILE)/logs/image.log)

finish-tile: gds-tile

# Views for the top, from the routed tile once its sign-off has run on it:
# LEF, and Liberty for each corner from an SDC without set_driving_cell,
# whose driver the model would count into every arc of the clock port. The
# Liberty views take the sign-off's parasitics, with which they time the
# tile's edge within 2 ps of flat timing; from the router's own the paths
# out of the tile were up to 7 ps slow. The LEF's pins are cut out of the
# obstructions, and the top, its sign-off and the hand-off all take this one.
views-tile: gds-tile
	$(call stage,tile_views,$(STAMPS)/tile_finish $(TILE_FLOW_SDC) $(TILE_VIEWS) \
	    $(foreach corner,SS TT FF,$(call FINAL_TILE_SPEF,$(corner))),\
	  $(call tile_libs,SS) $(call tile_libs,TT) $(call tile_libs,FF) $(OPENROAD_EXE),\
	  test -n "$(TILE_SIGNED)" || { echo "views-tile: the tile's sign-off has not run on this layout"; exit 1; }; \
	  mkdir -p $(TILE)/views; \
	  sed '/^ *set_driving_cell/d' $(TILE_FLOW_SDC) > $(TILE)/views/sru_tile.sdc; \
	  $(foreach corner,SS TT FF,\
	    VIEWS_DB=$(TILE_RESULTS)/6_final.odb VIEWS_SPEF=$(call FINAL_TILE_SPEF,$(corner)) \
	    VIEWS_SDC=$(TILE)/views/sru_tile.sdc VIEWS_LIBS='$(call tile_libs,$(corner))' \
	    VIEWS_CORNER=$(corner) VIEWS_DIR=$(TILE)/views \
	    $(PNR) flow/sru_tile/views.tcl > $(TILE)/views/$(corner).log \
	    || { tail -20 $(TILE)/views/$(corner).log; exit 1; };) \
	  python3 flow/sru_tile/clear_pins.py $(TILE)/views/sru_tile_covered.lef $(TILE)/views/sru_tile.lef; \
	  cp $(TILE_RESULTS)/6_final.gds $(TILE)/views/sru_tile.gds; \
	  cp $(TILE_RESULTS)/6_final.v $(TILE)/views/sru_tile.v; \
	  cp $(call FINAL_TILE_SPEF,SS) $(TILE)/views/sru_tile.spef; \
	  ls -l $(TILE)/views)

# The whole sign-off of the tile, one run at a time on the machine.
# SIGNOFF_ARGS=--record renews the tile's row of runs/signoff.csv.
signoff-tile: gds-tile
	$(call stage,tile_signoff,$(STAMPS)/tile_finish $(TILE_SIGNOFF),,\
	  signoff run signoff/sru_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 \
	    | tee $(TILE)/logs/signoff.log)

# Top level
include flow/sru/sru.mk

# Continuous integration: every step runs, and the summary line counts them
TILE_PLACED_DEF := $(TILE_RESULTS)/3_place.def
TOP_PLACED_DEF := $(TOP_RESULTS)/3_place.def
CI_STEPS := model vectors bench-top bench-tile bench-eco bench-r15 bench-counters bench-output-buffer bench-output-buffer-r15 bench-interface bench-r17 bench-interface-r17 \
            bench-interface-r17-unmended place-tile \
            check-tile-floorplan equiv-tile scan-shift-tile check-tile-vt early-tile place-top check-top-floorplan early-top \
            bench-patches place-tile-1100 check-tile-1100-floorplan early-tile-1100 place-1100 check-1100-floorplan early-1100

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); echo "=== $$step: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step: FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench-output-buffer: bench-output-buffer

ci-bench-output-buffer-r15: bench-output-buffer-r15

ci-bench-interface: bench-interface

ci-model:
	/usr/bin/python3 -m pytest -q tests/test_model.py

ci-vectors:
	/usr/bin/python3 model/gen_cases.py --check

ci-bench-top:
	signoff run signoff/sru.toml --only lock,design,bench,coverage,mutants

ci-bench-tile:
	signoff run signoff/sru_tile.toml --only lock,design,bench

# The top's ECO: the patched RTL and bench
ci-bench-eco: eco-sources
	signoff run signoff/sru_eco.toml --only lock,design,bench

# Release 1.5's ECO: its RTL and bench, with both patches
ci-bench-r15: eco15-sources
	signoff run signoff/sru_r15.toml --only lock,design,bench

# Release 1.7's ECO: its RTL and bench, with every patch
ci-bench-r17: eco17-sources
	signoff run signoff/sru_r17.toml --only lock,design,bench

ci-bench-interface-r17: bench-interface-r17

ci-bench-interface-r17-unmended: bench-interface-r17-unmended

ci-bench-counters: bench-counters

ci-place-tile: place-tile

ci-check-tile-floorplan: check-tile-floorplan

ci-early-tile: place-tile
	signoff run signoff/sru_tile.toml --early $(TILE_PLACED_DEF)

ci-place-top: place-top

ci-check-top-floorplan: check-top-floorplan

ci-early-top: place-top
	signoff run signoff/sru.toml --early $(TOP_PLACED_DEF)

# The 1.1 GHz grade: the bench's patches as released, and both levels
# placed and held to their constraints, the top on abstracts of the placed
# tile
ci-bench-patches:
	sha256sum --check eco/bench_patches.sha256

ci-place-tile-1100: place-tile-1100

ci-check-tile-1100-floorplan: check-tile-1100-floorplan

ci-early-tile-1100: early-tile-1100

ci-place-1100:
	$(MAKE) --no-print-directory place-1100 G_TILE_VIEW_KIND=abstract

ci-check-1100-floorplan:
	$(MAKE) --no-print-directory check-1100-floorplan G_TILE_VIEW_KIND=abstract

ci-early-1100:
	$(MAKE) --no-print-directory early-1100 G_TILE_VIEW_KIND=abstract

# Equivalence, scan shift and Vt mix of the placed tile
.PHONY: equiv-tile scan-shift-tile check-tile-vt

equiv-tile: place-tile
	EQUIV_TOP=sru_tile EQUIV_DB=$(TILE_RESULTS)/3_place.odb EQUIV_SOURCES='$(TILE_RTL)' \
	EQUIV_LIBS='$(SS_LIBS)' EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS='scan_en: 0' \
	EQUIV_WORK=build/eq/sru_tile $(EQUIV)

scan-shift-tile: place-tile
	NETLIST_DB=$(TILE_RESULTS)/3_place.odb NETLIST_FILE=$(TILE_RESULTS)/3_place.v \
	  $(PNR) flow/write_netlist.tcl > $(TILE)/logs/3_place.netlist.log
	python3 flow/scan_shift.py --netlist $(TILE_RESULTS)/3_place.v --top sru_tile \
	  --chains 8 --work $(TILE)/scan --simulator '$(SIM_NETLIST)'

check-tile-vt: place-tile
	python3 flow/check_vt_mix.py $(TILE_RESULTS)/3_place.def

ci-equiv-tile: equiv-tile

ci-scan-shift-tile: scan-shift-tile

ci-check-tile-vt: check-tile-vt

include flow/signoff.mk
include flow/crosstalk.mk
include flow/boundary.mk
include flow/handoff.mk
include flow/clock_report.mk
include flow/accounting.mk
include tb/bench.mk
include eco/eco.mk
include eco/bench.mk
include eco/tile.mk
include flow/sru_r13/top.mk
include flow/sru_r14/top.mk
include flow/sru_r15/top.mk
include eco/spare_use.mk
include eco/bench_r15.mk
include eco/bench_r17.mk
include flow/sru_tile_1100/tile.mk
-include flow/diagnosis_1100.mk
include flow/sru_1100/top.mk
include flow/sru_r17/top.mk
include flow/sru_1100_r17/top.mk
