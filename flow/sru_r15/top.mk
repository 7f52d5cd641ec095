# Release 1.5: a metal-only ECO on release 1.4's routed top (STATUS.OUTPEND
# and the register map's ID). Included after release 1.4's top.
# Release 1.2's patched copy and its synthesis feed releases 1.3 and 1.4 and
# stay as they are; release 1.5 has a copy and a synthesis of its own.

ECO15 := $(CURDIR)/build/eco15
ECO15_SRC := build/eco15/src
ECO15_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_1_5.patch eco/tb_1_5.patch eco/tb_buffer_1_5.patch

.PHONY: eco15-sources eco15-synth-top

eco15-sources:
	@rm -rf $(ECO15_SRC).new
	@mkdir -p $(ECO15_SRC).new
	@cp -r rtl tb $(ECO15_SRC).new/
	@for patch in $(ECO15_PATCHES); do \
	  patch -s -p1 -d $(ECO15_SRC).new < $$patch || { echo "eco15-sources: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO15_SRC)
	@mv $(ECO15_SRC).new $(ECO15_SRC)
	@echo "eco15-sources: $(ECO15_PATCHES) applied in $(ECO15_SRC)"

ECO15_TOP_SOURCES = $(ECO15_SRC)/rtl/sru_pkg.sv $(filter-out $(ECO15_SRC)/rtl/sru_pkg.sv,$(sort $(wildcard $(ECO15_SRC)/rtl/*.sv)))
ECO15_TOP := $(ECO15)/sru

# Synthesis of the 1.5 RTL, as release 1.2's, with the same tile abstract
# and settings: what the 1.5 layout is proved against
eco15-synth-top: eco15-sources synth-top
	$(call stage,eco15_top_synth,$(ECO15_TOP_SOURCES) $(TOP_SDC) eco/synth.sdc $(TOP)/abstract/sru_tile_SS.lib \
	    tools/synth.tcl tools/tools.mk,\
	  $(SS_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE),\
	  mkdir -p $(ECO15_TOP)/synth; \
	  cat $(TOP_SDC) eco/synth.sdc > $(ECO15_TOP)/synth/synth.sdc; \
	  SYNTH_TOP=sru SYNTH_SOURCES='$(ECO15_TOP_SOURCES)' SYNTH_SDC=$(ECO15_TOP)/synth/synth.sdc SYNTH_BLACKBOXES=sru_tile \
	  SYNTH_RESULTS=$(ECO15_TOP)/synth SYNTH_LIBS='$(SS_LIBS)' \
	  SYNTH_MACRO_LIBS='$(SRAM_LIBS) $(TOP)/abstract/sru_tile_SS.lib' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' $(SYNTH) 2>&1 | tee $(ECO15_TOP)/synth/synth.log)

# The ECO on release 1.4's routed top
# Its start must be release 1.4's DEF, which eco/r14_def.sha256 keeps. Each
# step saves its database; the last ones are named as the flow names its
# own, so that the flow's GDS step serves.
R15_TOP := $(CURDIR)/build/sru_r15
R15_RESULTS := $(R15_TOP)/orfs/results/asap7/sru/base
R15_REPORTS := $(R15_TOP)/orfs/reports/asap7/sru/base
R15_LOGS := $(R15_TOP)/logs
R15_NETLIST := $(ECO15_TOP)/synth/sru.v

r15-patch r15-route r15-finish: private NUM_CORES := $(TOP_THREADS)

# The new logic's wires longer than this take double spacing
R15_LONG_NET_UM := 40

.PHONY: r15-start r15-patch r15-route r15-finish gds-r15

r15-start: gds-r14
	@sha256sum --check eco/r14_def.sha256 || { echo "r15-start: the rebuilt top DEF differs from release 1.4's"; exit 1; }

# Nets of the 1.4 netlist that carry each function that the new logic reads,
# then the spare cells rewired onto them
r15-patch: r15-start eco15-synth-top
	$(call stage,r15_patch,$(R14_RESULTS)/6_final.def $(R14_RESULTS)/6_final.v eco/net_function.py eco/r15_functions.py \
	    eco/r15_patch.tcl,$(SS_LIBS) $(OPENROAD_EXE) $(R15_LONG_NET_UM),\
	  mkdir -p $(R15_RESULTS) $(R15_REPORTS) $(R15_LOGS); \
	  python3 eco/net_function.py --netlist $(R14_RESULTS)/6_final.v --liberty $(SS_LIBS) \
	    --targets eco/r15_functions.py --tcl $(R15_RESULTS)/nets.tcl | tee $(R15_LOGS)/7_0_nets.log; \
	  ECO_IN_DB=$(R14_RESULTS)/6_final.odb ECO_OUT_DB=$(R15_RESULTS)/7_1_patch.odb ECO_NETS_TCL=$(R15_RESULTS)/nets.tcl \
	  ECO_LONG_NET_UM=$(R15_LONG_NET_UM) ECO_OUT_DEF=$(R15_RESULTS)/7_1_patch.def \
	  ECO_CHANGED_NETS=$(R15_RESULTS)/changed_nets.txt \
	    $(PNR) eco/r15_patch.tcl > $(R15_LOGS)/7_1_patch.log || { tail -20 $(R15_LOGS)/7_1_patch.log; exit 1; }; \
	  grep '^r15 patch' $(R15_LOGS)/7_1_patch.log)

r15-route: r15-patch
	$(call stage,r15_route,$(STAMPS)/r15_patch eco/fixed_routes.py eco/r15_route.tcl eco/def_to_db.tcl \
	    $(TOP_FLOW)/fastroute.tcl $(R14_LEFS),$(OPENROAD_EXE),\
	  python3 eco/fixed_routes.py fix $(R15_RESULTS)/7_1_patch.def $(R15_RESULTS)/7_1_fixed.def \
	    --nets $(R15_RESULTS)/changed_nets.txt --held $(R15_RESULTS)/held_nets.txt; \
	  ECO_LEFS='$(R14_LEFS)' ECO_IN_DEF=$(R15_RESULTS)/7_1_fixed.def ECO_OUT_DEF=$(R15_RESULTS)/7_2_route_fixed.def \
	  ECO_ROUTING_LAYERS=$(TOP_FLOW)/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  ECO_DRC_REPORT=$(R15_REPORTS)/7_2_route_drc.rpt \
	    $(PNR) eco/r15_route.tcl > $(R15_LOGS)/7_2_route.log || { tail -20 $(R15_LOGS)/7_2_route.log; exit 1; }; \
	  grep 'Number of violations' $(R15_LOGS)/7_2_route.log | tail -1; \
	  grep '^r15 route' $(R15_LOGS)/7_2_route.log; \
	  python3 eco/fixed_routes.py release $(R15_RESULTS)/7_2_route_fixed.def $(R15_RESULTS)/7_2_route.def \
	    --nets $(R15_RESULTS)/held_nets.txt; \
	  ECO_LEFS='$(R14_LEFS)' ECO_IN_DEF=$(R15_RESULTS)/7_2_route.def ECO_OUT_DB=$(R15_RESULTS)/7_2_route.odb \
	    $(PNR) eco/def_to_db.tcl > $(R15_LOGS)/7_2_route_db.log || { tail -20 $(R15_LOGS)/7_2_route_db.log; exit 1; }; \
	  python3 eco/net_routes.py $(R15_RESULTS)/7_2_route.def --before $(R14_RESULTS)/6_final.def \
	    --nets @$(R15_RESULTS)/changed_nets.txt > $(R15_REPORTS)/7_2_route_nets.txt \
	    || { cat $(R15_REPORTS)/7_2_route_nets.txt; exit 1; }; \
	  grep '^net routes' $(R15_REPORTS)/7_2_route_nets.txt)

ORFS_R15 = $(ORFS_R14) SRU_BUILD=$(R15_TOP)

r15_report = for mode in func shift; do \
               REPORT_DB=$(R15_RESULTS)/6_final.odb REPORT_SDC=$(R14_SDC)/$$mode.sdc REPORT_PORT_MODES=1 \
               REPORT_SLOW_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
               REPORT_FAST_LIBS='$(call corner_libs,FF) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_FF.lib' \
               REPORT_TILE_LIB_SS=$(ECO_TILE_VIEWS)/sru_tile_SS.lib REPORT_LAYER_RC=$(TOP_FLOW)/layer_rc.tcl \
               REPORT_PARASITICS=$(R15_RESULTS)/6_final_rcx.spef REPORT_FILE=$(R15_REPORTS)/6_final_$$mode.txt \
               PLATFORM_DIR=$(PLATFORM_DIR) SRU_TILE_LATENCY_OFFSET=$(R14_TILE_LATENCY_OFFSET) \
               $(PNR) $(TOP_FLOW)/stage_report.tcl > $(R15_LOGS)/6_final_$$mode.log \
               || { tail -20 $(R15_LOGS)/6_final_$$mode.log; exit 1; }; \
               head -7 $(R15_REPORTS)/6_final_$$mode.txt; \
             done

# Final views: DEF, netlist, GDS with the tile's cells once, extraction,
# timing of both modes and the picture
r15-finish: r15-route
	$(call stage,r15_finish,$(STAMPS)/r15_route $(ECO_TILE_VIEWS)/sru_tile.gds eco/finish.tcl flow/extract.tcl \
	    $(TOP_FLOW)/gds_dedupe.py $(TOP_FLOW)/stage_report.tcl $(TOP_FLOW)/image.tcl $(R14_SDC)/func.sdc $(R14_SDC)/shift.sdc,,\
	  ECO_IN_DB=$(R15_RESULTS)/7_2_route.odb ECO_OUT_DB=$(R15_RESULTS)/6_final.odb \
	  ECO_DEF=$(R15_RESULTS)/6_final.def ECO_NETLIST=$(R15_RESULTS)/6_final.v \
	    $(PNR) eco/finish.tcl > $(R15_LOGS)/6_final.log || { tail -20 $(R15_LOGS)/6_final.log; exit 1; }; \
	  mkdir -p $(R15_TOP)/orfs/logs/asap7/sru/base; \
	  $(ORFS_R15) do-gds; \
	  klayout -zz -rd gds=$(R15_RESULTS)/6_final.gds -rd tile=$(ECO_TILE_VIEWS)/sru_tile.gds \
	    -r $(TOP_FLOW)/gds_dedupe.py; \
	  $(call extract,$(R14_LEFS),$(R15_RESULTS)/6_final.def,$(R15_RESULTS)/6_final_rcx.spef); \
	  $(r15_report); \
	  SRU_LEFS='$(R14_LEFS)' SRU_DEF=$(R15_RESULTS)/6_final.def SRU_IMAGE=$(R15_TOP)/sru_routed.png \
	  SRU_IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(R15_LOGS)/6_final_image.log)

gds-r15: r15-finish

# Endpoints whose slack the ECO moved, in each mode at SS and FF, each
# layout on its own extraction
R15_SLACK_DIR := $(CHECKS)/r15/slack_change

.PHONY: slack-change-r15

slack-change-r15:
	@mkdir -p $(R15_SLACK_DIR)
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF,$(foreach release,r14 r15,\
	  SLACK_DB=$(if $(filter r14,$(release)),$(R14_RESULTS),$(R15_RESULTS))/6_final.odb \
	  SLACK_SPEF=$(if $(filter r14,$(release)),$(R14_RESULTS),$(R15_RESULTS))/6_final_rcx.spef \
	  SLACK_SDC=$(R14_SDC)/$(mode).sdc PORT_CORNER=$(corner) \
	  SLACK_LIBS='$(call corner_libs,$(corner)) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_$(corner).lib' \
	  SLACK_FILE=$(R15_SLACK_DIR)/$(release)_$(mode)_$(corner).tsv SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS) \
	    $(PNR) flow/endpoint_slack.tcl > $(R15_SLACK_DIR)/$(release)_$(mode)_$(corner).log || failed=1;) \
	  python3 eco/slack_change.py $(R15_SLACK_DIR)/r14_$(mode)_$(corner).tsv $(R15_SLACK_DIR)/r15_$(mode)_$(corner).tsv \
	    --label '$(mode) $(corner)' > $(R15_SLACK_DIR)/$(mode)_$(corner).txt || failed=1; \
	  grep '^slack change' $(R15_SLACK_DIR)/$(mode)_$(corner).txt;)) \
	test $$failed -eq 0

# Whole sign-off of the 1.5 top, after the tile ECO's
R15_SIGNOFF := signoff/sru_r15.toml signoff/sru.limits.toml signoff/designs/sru_r15.json \
               $(wildcard signoff/pending) $(ECO15_TOP_SOURCES)

.PHONY: signoff-r15

signoff-r15: gds-r15
	$(call stage,r15_signoff,$(STAMPS)/r15_finish $(STAMPS)/eco_tile_signoff $(R15_SIGNOFF) \
	    $(sort $(wildcard $(ECO15_SRC)/tb/*.sv $(ECO15_SRC)/tb/models/*.sv)),,\
	  mkdir -p $(R15_LOGS); \
	  signoff run signoff/sru_r15.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(R15_LOGS)/signoff.log)

# The own checks of make signoff on this layout, as on release 1.4's, with
# this top's results and sign-off. The stitch log and the hold cells are
# release 1.4's, since the ECO adds no cell and no flop.
R15_CHECK_VARS = $(R14_CHECK_VARS) TOP_RESULTS=$(R15_RESULTS) TOP_REPORTS=$(R15_REPORTS) TOP_LOGS=$(R15_LOGS) \
                 TOP_SIGNOFF_NAME=sru_r15 CHECKS=$(CURDIR)/build/checks/r15 \
                 RELEASE_HOLD_COUNT='--hold-defs $(R14_RESULTS)/5_1_grt.def $(R15_RESULTS)/6_final.def' \
                 XCHECK_RTL='$(ECO15_TOP_SOURCES)' CROSSTALK_THROUGH='eco15_*'

.PHONY: r15-check-%

r15-check-%:
	$(MAKE) --no-print-directory $* $(R15_CHECK_VARS)

# Spares of the tile ECO and of this top, on their final DEFs, by
# connectivity: the cells that the ECO took are logic and count no more
.PHONY: check-spares-r15

check-spares-r15:
	@failed=0; \
	echo "tile:"; \
	python3 eco/check_spares.py --def $(ECO_TILE_RESULTS)/6_final.def --radius $(TILE_SPARE_RADIUS) || failed=1; \
	echo "top:"; \
	python3 eco/check_spares.py --def $(R15_RESULTS)/6_final.def --radius $(TOP_SPARE_RADIUS) || failed=1; \
	test $$failed -eq 0

# Hand-off of release 1.5: release 1.4's tile views and this top's, with
# the spare maps of both levels
R15_HANDOFF_VARS = $(R15_CHECK_VARS) HANDOFF_TILE_NAME=sru_tile_eco HANDOFF_TOP_NAME=sru_r15 \
                   TOP_SDC=$(R14_SDC)/flow.sdc HANDOFF_SDC_BY_CORNER=1 \
                   HANDOFF_TILE_VIEW_DIR=$(ECO_TILE_VIEWS)
R15_HANDOFF_EXTRA = cp $(ECO_TILE_VIEWS)/sru_tile_spares.csv $(HANDOFF)/sru_tile/sru_tile_spares.csv; \
                    python3 eco/spare_map.py $(R15_RESULTS)/6_final.def $(HANDOFF)/sru/sru_spares.csv

# Port reference on this layout: the mean clock arrival with the tiles as
# views and flat at each corner against the SDC's figures, and release 1.4's
# repair logs, whose sessions laid out the cells that the ECO kept
R15_SIGNED := $(wildcard build/signoff/sru_r15/report.json)
R15_FINAL_NETLIST := $(if $(R15_SIGNED),build/signoff/sru_r15/layout/final.v,$(R15_RESULTS)/6_final.v)
r15_final_spef = $(if $(R15_SIGNED),build/signoff/sru_r15/parasitics/$(1).spef,$(R15_RESULTS)/6_final_rcx.spef)

.PHONY: port-reference-r15

port-reference-r15:
	@mkdir -p $(CHECKS)/r15/port_reference
	@failed=0; \
	$(foreach corner,SS TT FF,$(foreach reading,views flat,\
	  REFERENCE_READING=$(reading) REFERENCE_CORNER=$(corner) \
	  REFERENCE_LIBS='$(call corner_libs,$(corner)) $(SRAM_LIBS) $(if $(filter views,$(reading)),$(ECO_TILE_VIEWS)/sru_tile_$(corner).lib)' \
	  REFERENCE_TOP_NETLIST=$(R15_FINAL_NETLIST) REFERENCE_TOP_SPEF=$(call r15_final_spef,$(corner)) \
	  REFERENCE_TILE_NETLIST=build/signoff/sru_tile_eco/layout/final.v \
	  REFERENCE_TILE_SPEF=build/signoff/sru_tile_eco/parasitics/$(corner).spef \
	  REFERENCE_SDC=$(R14_SDC)/func.sdc REFERENCE_FIGURES=$(PORT_REFERENCE_FIGURES) \
	  REFERENCE_TOLERANCE=$(R14_PORT_TOLERANCE) SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS) \
	    $(PNR) flow/check_port_reference.tcl > $(CHECKS)/r15/port_reference/$(reading)_$(corner).log || failed=1; \
	  grep '^port reference\|^Error' $(CHECKS)/r15/port_reference/$(reading)_$(corner).log || failed=1;)) \
	lines=$$(cat $(R14_REFERENCE_LOGS) | grep -c '^port reference'); \
	grep -h '^port reference.*FAIL' $(R14_REFERENCE_LOGS) && failed=1; \
	echo "port reference: $$lines lines in the repairs' logs, 16 expected"; \
	test $$lines -eq 16 || failed=1; \
	test $$failed -eq 0 && echo "port reference: passed" || { echo "port reference: FAIL"; exit 1; }

# Worst setup and hold path through each net of the ECO, at SS and FF, on
# the flow's extraction
.PHONY: paths-r15

paths-r15:
	@mkdir -p $(CHECKS)/r15/paths
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	  PATHS_LIBS='$(call corner_libs,$(corner)) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_$(corner).lib' \
	  PATHS_DB=$(R15_RESULTS)/6_final.odb PATHS_SPEF=$(R15_RESULTS)/6_final_rcx.spef \
	  PATHS_SDC=$(R14_SDC)/$(mode).sdc PORT_CORNER=$(corner) SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS) \
	    $(PNR) eco/r15_paths.tcl > $(CHECKS)/r15/paths/$(mode)_$(corner).log || failed=1; \
	  echo "$(mode) $(corner):"; grep '^r15 paths\|^Error' $(CHECKS)/r15/paths/$(mode)_$(corner).log;)) \
	test $$failed -eq 0

# The release 1.5 checks, each seen failing on a bad input: an endpoint
# missing from the slack table, a database without the ECO's nets, a route
# moved on a net that the ECO did not name, and a held net set free
.PHONY: r15-checks-fail

r15-checks-fail:
	@mkdir -p $(CHECKS)/r15/fail
	@work=$(CHECKS)/r15/fail; failed=0; \
	expect() { if eval "$$2" > $$work/$$1.log 2>&1; then echo "r15-checks-fail: $$1 passed a bad input"; failed=1; \
	           elif grep -q "$$3" $$work/$$1.log; then echo "r15-checks-fail: $$1 fails as expected ($$3)"; \
	           else echo "r15-checks-fail: $$1 failed for another reason, see $$work/$$1.log"; failed=1; fi; }; \
	head -n -1 $(R15_SLACK_DIR)/r15_func_SS.tsv > $$work/short.tsv; \
	expect slack-change "python3 eco/slack_change.py $(R15_SLACK_DIR)/r14_func_SS.tsv $$work/short.tsv --label bad" "1 gone"; \
	expect paths "PATHS_LIBS='$(call corner_libs,SS) $(SRAM_LIBS) $(ECO_TILE_VIEWS)/sru_tile_SS.lib' \
	  PATHS_DB=$(R14_RESULTS)/6_final.odb PATHS_SPEF=$(R14_RESULTS)/6_final_rcx.spef PATHS_SDC=$(R14_SDC)/func.sdc \
	  PORT_CORNER=SS SRU_LAYOUT_SETTINGS=$(SRU_LAYOUT_SETTINGS) $(PNR) eco/r15_paths.tcl" "no ECO net"; \
	python3 eco/move_route.py $(R15_RESULTS)/7_2_route.def $$work/moved.def $(R15_RESULTS)/changed_nets.txt \
	  > $$work/move.log || failed=1; \
	expect net-routes "python3 eco/net_routes.py $$work/moved.def --before $(R14_RESULTS)/6_final.def \
	  --nets @$(R15_RESULTS)/changed_nets.txt" "did not name"; \
	{ cat $(R15_RESULTS)/held_nets.txt; echo eco15_status_out; } > $$work/held.txt; \
	expect fixed-routes "python3 eco/fixed_routes.py release $(R15_RESULTS)/7_2_route_fixed.def $$work/released.def \
	  --nets $$work/held.txt" "no longer fixed"; \
	test $$failed -eq 0
