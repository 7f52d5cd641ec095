# Checks of our own beside the sign-off command, and the whole sign-off
# Included at the end of the Makefile, after the top's targets.

CHECKS := $(CURDIR)/build/checks

# Rows of signoff/pending for the project's own checks carry this prefix
# when they concern the 1.1 GHz grade (1100-), none for the 1.0 GHz part
PENDING_PREFIX ?=

flat-timing xcheck-rtl xcheck-netlist scan-shift-top: private NUM_CORES := 2

# Final views of each level
# A level's signed-off netlist and parasitics are taken where its sign-off
# report names the final DEF with the same content, else the flow's own
# extraction, which is the sign-off's.
# Either can be given on the command line (FINAL_TOP_SPEF= times the top
# without parasitics).
signed_off = $(shell test -f build/signoff/$(1)/parasitics/SS.spef \
               && python3 flow/signed_off.py build/signoff/$(1)/report.json $(subst $(CURDIR)/,,$(2)))
# The checks run on the base's layouts unless an ECO's are named: the
# results folders and the sign-off configurations of both levels
TILE_SIGNOFF_NAME ?= sru_tile
TOP_SIGNOFF_NAME ?= sru
TILE_SIGNED = $(call signed_off,$(TILE_SIGNOFF_NAME),$(TILE_RESULTS)/6_final.def)
TOP_SIGNED = $(call signed_off,$(TOP_SIGNOFF_NAME),$(TOP_RESULTS)/6_final.def)

FINAL_TILE_NETLIST = $(if $(TILE_SIGNED),build/signoff/$(TILE_SIGNOFF_NAME)/layout/final.v,$(TILE_RESULTS)/6_final.v)
FINAL_TILE_SPEF = $(if $(TILE_SIGNED),build/signoff/$(TILE_SIGNOFF_NAME)/parasitics/$(1).spef,$(TILE_RESULTS)/6_final_rcx.spef)
FINAL_TOP_NETLIST = $(if $(TOP_SIGNED),build/signoff/$(TOP_SIGNOFF_NAME)/layout/final.v,$(TOP_RESULTS)/6_final.v)
FINAL_TOP_SPEF = $(if $(TOP_SIGNED),build/signoff/$(TOP_SIGNOFF_NAME)/parasitics/$(1).spef,$(TOP_RESULTS)/6_final_rcx.spef)

.PHONY: flat-timing slack-agreement release-targets xcheck xcheck-rtl xcheck-netlist check-vt scan-shift-top signoff-top signoff

# Flat timing
# Every mode at both corners, each in a session of its own. All four run,
# and the target fails on a negative slack in any of them.
FLAT_CONSTRAINTS ?= constraints/sru
# Constraints of the top and the tile in the project's own checks
TOP_CONSTRAINTS ?= constraints/sru
TILE_CONSTRAINTS ?= constraints/sru_tile

flat-timing:
	@mkdir -p $(CHECKS)/flat_timing
	@start=$$SECONDS; failed=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	  FLAT_MODE=$(mode) FLAT_CORNER=$(corner) PORT_CORNER=$(corner) FLAT_SDC=$(FLAT_CONSTRAINTS)/$(mode).sdc \
	  FLAT_LIBS='$(call tile_libs,$(corner)) $(SRAM_LIBS)' \
	  FLAT_TILE_NETLIST=$(FINAL_TILE_NETLIST) FLAT_TILE_SPEF=$(call FINAL_TILE_SPEF,$(corner)) \
	  FLAT_TOP_NETLIST=$(FINAL_TOP_NETLIST) FLAT_TOP_SPEF=$(call FINAL_TOP_SPEF,$(corner)) \
	  FLAT_PATHS=10 FLAT_REPORT=$(CHECKS)/flat_timing/$(mode)_$(corner).txt \
	  $(PNR) flow/flat_timing.tcl > $(CHECKS)/flat_timing/$(mode)_$(corner).log \
	  || failed=1; \
	  sed -n '/^FAIL\|^Error\|^flat timing/p' $(CHECKS)/flat_timing/$(mode)_$(corner).log;)) \
	echo "flat-timing: $$((SECONDS - start)) s, reports in $(CHECKS)/flat_timing"; \
	test $$failed -eq 0

# Routed slack of the flow against the sign-off's
# The flow times each level's final database on its own extraction, and the
# worst 100 setup and hold endpoints of the sign-off must lie within 3 ps of
# it, in the functional mode at SS and FF. Each session has one corner, and
# every comparison runs before the target fails. A miss that signoff/pending
# lists under slack-agreement is reported as open.
SLACK_DIR := $(CHECKS)/slack_agreement

slack-agreement: private NUM_CORES := 2

slack-agreement:
	@mkdir -p $(SLACK_DIR)
	@test -n "$(TILE_SIGNED)" || { echo "slack-agreement: the tile's sign-off is not of its final layout"; exit 1; }
	@test -n "$(TOP_SIGNED)" || { echo "slack-agreement: the top's sign-off is not of its final layout"; exit 1; }
	@start=$$SECONDS; failed=0; \
	$(foreach corner,SS FF,\
	  SLACK_DB=$(TILE_RESULTS)/6_final.odb SLACK_SPEF=$(TILE_RESULTS)/6_final_rcx.spef \
	  SLACK_SDC=$(TILE_CONSTRAINTS)/func.sdc PORT_CORNER=$(corner) SLACK_LIBS='$(call tile_libs,$(corner))' \
	  SLACK_FILE=$(SLACK_DIR)/sru_tile_$(corner).tsv \
	  $(PNR) flow/endpoint_slack.tcl > $(SLACK_DIR)/sru_tile_$(corner).log || failed=1; \
	  echo "tile, func, $(corner):"; \
	  python3 flow/compare_slack.py $(SLACK_DIR)/sru_tile_$(corner).tsv \
	    build/signoff/$(TILE_SIGNOFF_NAME)/timing/func/$(corner)/sta.tsv > $(SLACK_DIR)/sru_tile_$(corner).txt || failed=1; \
	  head -3 $(SLACK_DIR)/sru_tile_$(corner).txt; sed -n '/^FAIL/p' $(SLACK_DIR)/sru_tile_$(corner).txt; \
	  SLACK_DB=$(TOP_RESULTS)/6_final.odb SLACK_SPEF=$(TOP_RESULTS)/6_final_rcx.spef \
	  SLACK_SDC=$(TOP_CONSTRAINTS)/func.sdc PORT_CORNER=$(corner) \
	  SLACK_LIBS='$(call corner_libs,$(corner)) $(SRAM_LIBS) $(call TOP_TILE_LIB,$(corner))' \
	  SLACK_FILE=$(SLACK_DIR)/sru_$(corner).tsv \
	  $(PNR) flow/endpoint_slack.tcl > $(SLACK_DIR)/sru_$(corner).log || failed=1; \
	  echo "top, func, $(corner):"; \
	  python3 flow/compare_slack.py $(SLACK_DIR)/sru_$(corner).tsv \
	    build/signoff/$(TOP_SIGNOFF_NAME)/timing/func/$(corner)/sta.tsv > $(SLACK_DIR)/sru_$(corner).txt || failed=1; \
	  head -3 $(SLACK_DIR)/sru_$(corner).txt; sed -n '/^FAIL/p' $(SLACK_DIR)/sru_$(corner).txt;) \
	echo "slack-agreement: $$((SECONDS - start)) s, reports in $(SLACK_DIR)"; \
	listed=$$(sed -n 's/^$(PENDING_PREFIX)slack-agreement  *//p' signoff/pending 2>/dev/null || true); \
	if [ $$failed -ne 0 ] && [ -n "$$listed" ]; then \
	  echo "OPEN slack-agreement, listed in signoff/pending: $$listed"; \
	elif [ $$failed -eq 0 ] && [ -n "$$listed" ]; then \
	  echo "FAIL slack-agreement passes, but signoff/pending still lists it"; exit 1; \
	else \
	  test $$failed -eq 0; \
	fi

# Targets of the release beside the sign-off's goals: the power of the
# top's own cells on the workload, and the hold repair after routing
# Hold cells after detailed routing: from the route log of the hold repair,
# or from the DEFs before and after every step that follows routing
RELEASE_HOLD_COUNT ?= --route-log $(TOP)/orfs/logs/asap7/sru/base/5_2_route.log

release-targets:
	@test -n "$(TOP_SIGNED)" || { echo "release-targets: the top's sign-off is not of its final layout"; exit 1; }
	python3 flow/release_targets.py --report build/signoff/$(TOP_SIGNOFF_NAME)/report.json \
	  $(RELEASE_HOLD_COUNT) --own-power-mw 4.75 --route-hold-cells 150 \
	  --pending <(sed -n 's/^$(PENDING_PREFIX)//p' signoff/pending) $(RELEASE_TARGETS_ARGS)

# Four-state run
# From an unknown state through both resets, on the RTL and on the final
# netlists. Both runs go ahead if the first fails.
XCHECK_SIMULATOR := bash tools/simulate_four_state.sh
XCHECK_RTL ?= $(TOP_SOURCES)
SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))

xcheck:
	@failed=0; \
	$(MAKE) --no-print-directory xcheck-rtl || failed=1; \
	$(MAKE) --no-print-directory xcheck-netlist || failed=1; \
	test $$failed -eq 0

xcheck-rtl:
	python3 flow/xcheck.py --work $(CHECKS)/xcheck/rtl --simulator '$(XCHECK_SIMULATOR)' \
	  --sources $(XCHECK_RTL) $(SRAM_MODELS)

xcheck-netlist:
	python3 flow/xcheck.py --work $(CHECKS)/xcheck/netlist --simulator '$(XCHECK_SIMULATOR)' \
	  --netlists $(FINAL_TOP_NETLIST) $(FINAL_TILE_NETLIST) --sources $(SRAM_MODELS)

# Vt mix of the final layouts
VT_DEFS ?= $(TILE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def

check-vt:
	@failed=0; \
	for design in $(VT_DEFS); do \
	  echo "$$design"; \
	  python3 flow/check_vt_mix.py $$design || failed=1; \
	done; \
	test $$failed -eq 0

# Scan shift of the top
# The simulation takes a flat copy of the top with the SRAM models added.
# Each clk chain is expected to hold its share of the top's flops and chain
# k of every tile, as the two stitches logged them. A log of another
# placement with other lengths fails the shift, since every chain is flushed
# and counted.
TOP_STITCH_LOG := $(TOP)/orfs/logs/asap7/sru/base/3_1_place_gp_skip_io.log
TILE_STITCH_LOG := $(TILE_LOGS)/3_1_place_gp_skip_io.log
TILE_COPIES := 8
# An ECO's flops that joined a chain: the chain's index and their count
TOP_CHAIN_ADDED ?=
# Name patterns of cells that stay off the chains (an ECO's spare cells)
SCAN_UNCHAINED ?=
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

scan-shift-top:
	@mkdir -p $(CHECKS)/scan_top
	@for netlist in $(FINAL_TILE_NETLIST) $(FINAL_TOP_NETLIST); do \
	  test -f $$netlist || { echo "scan-shift-top: no netlist $$netlist"; exit 1; }; \
	done
	@SHIFT_LEFS='$(TILE_LEFS) $(SRAM_LEFS)' SHIFT_LIBS='$(call tile_libs,SS) $(SRAM_LIBS)' \
	SHIFT_TILE_NETLIST=$(FINAL_TILE_NETLIST) \
	SHIFT_TOP_NETLIST=$(FINAL_TOP_NETLIST) SHIFT_NETLIST=$(CHECKS)/scan_top/flat.v \
	  $(PNR) flow/shift_netlist.tcl > $(CHECKS)/scan_top/flat.log \
	  || { tail -5 $(CHECKS)/scan_top/flat.log; exit 1; }
	cat $(CHECKS)/scan_top/flat.v $(SRAM_MODELS) > $(CHECKS)/scan_top/sru.v
	@tile=$$(sed -n 's/^scan stitch: [0-9]* chains of \(.*\) flops$$/\1/p' $(TILE_STITCH_LOG) | tr -d ' '); \
	top=$$(sed -n 's/^scan stitch: clk chains .* hold \(.*\) top flops$$/\1/p' $(TOP_STITCH_LOG) | tr -d ' '); \
	apb=$$(sed -n 's/^scan stitch: apb_pclk chains .* hold \(.*\) flops$$/\1/p' $(TOP_STITCH_LOG) | tr -d ' '); \
	test -n "$$tile" -a -n "$$top" -a -n "$$apb" \
	  || { echo "scan-shift-top: no chain lengths in the stitch logs"; exit 1; }; \
	extra=""; \
	if [ -n "$(TOP_CHAIN_ADDED)" ]; then extra=$$(cat $(TOP_CHAIN_ADDED)); fi; \
	lengths=$$(awk -v top=$$top -v tile=$$tile -v copies=$(TILE_COPIES) -v extra="$$extra" 'BEGIN { \
	  count = split(top, own, ","); split(tile, theirs, ","); split(extra, added, " "); \
	  if (added[1] != "") own[added[1] + 1] += added[2]; \
	  for (chain = 1; chain <= count; chain++) printf "%s%d", (chain > 1 ? "," : ""), own[chain] + copies * theirs[chain] }'); \
	python3 flow/scan_shift.py --netlist $(CHECKS)/scan_top/sru.v --top sru \
	  --chains 9 --lengths $$lengths,$$apb --work $(CHECKS)/scan_top --simulator '$(SIM_NETLIST)' \
	  $(foreach pattern,$(SCAN_UNCHAINED),--unchained '$(pattern)')

# Sign-off of the top, after the tile's
TOP_SIGNOFF := signoff/sru.toml signoff/sru.limits.toml signoff/designs/sru.json $(wildcard signoff/pending) $(TOP_SOURCES) $(BENCH_FILES)

signoff-top: gds-top
	$(call stage,top_signoff,$(STAMPS)/top_gds $(STAMPS)/tile_signoff $(TOP_SIGNOFF),,\
	  mkdir -p $(TOP_LOGS); \
	  signoff run signoff/sru.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 \
	    | tee $(TOP_LOGS)/signoff.log)

# Whole sign-off
# Both levels are built to GDS as release 1.1, the layouts of the release
# are made from them and signed off, and every check then runs.
# The checks must not start a failed build again, so make takes the builds
# as done for them (-o).
SIGNOFF_BUILDS := synth-tile floorplan-tile place-tile cts-tile route-tile gds-tile views-tile signoff-tile \
                  abstract-tile synth-top floorplan-top place-top cts-top route-top gds-top
# Release 1.7: the base is rebuilt and held to release 1.1's DEFs, the tile
# ECO is made on it and signed off, release 1.4's top is laid out with the
# tile ECO's views and held to its DEF, release 1.5's ECO is made on it and
# held to its DEF, and release 1.7's ECO on that is signed off and checked.
# The 1.1 GHz grade follows: its tile and release 1.6's top are laid out,
# the tile is signed off, the top is held to its DEF, and release 1.7's ECO
# on it is signed off and checked.
SIGNOFF_STEPS := signoff-tile views-tile gds-top eco-base bench-counters eco-locked-bench \
                 eco-tile-signoff eco-tile-views signoff-r17 \
                 r17-check-flat-timing r17-check-boundary-timing r17-check-slack-agreement \
                 r17-check-release-targets r17-check-xcheck r17-check-check-vt \
                 scan-shift-tile r17-check-scan-shift-top check-tile-floorplan check-r14-floorplan \
                 r17-check-loop-report-top check-spares-r17 r17-check-crosstalk paths-r17 \
                 slack-change-r15 r15-checks-fail check-spares-wired scan-shift-used-spare \
                 bench-output-buffer-r15 bench-interface-r17 bench-interface-r17-unmended \
                 ci-bench-patches signoff-tile-1100 views-tile-1100 signoff-1100-r17 \
                 g17-check-flat-timing g17-check-boundary-timing g17-check-slack-agreement \
                 g17-check-release-targets g17-check-xcheck g17-check-check-vt scan-shift-tile-1100 \
                 g17-check-scan-shift-top check-tile-1100-floorplan check-1100-floorplan \
                 g17-check-loop-report-top check-spares-1100-r17 g17-check-crosstalk paths-1100-r17

signoff:
	@passed=0; failed=0; built=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$built $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step: passed, $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step: FAILED, $$((SECONDS - start)) s"; \
	  fi; \
	  if [ $$step = gds-top ]; then \
	    built="$(addprefix -o ,$(SIGNOFF_BUILDS))"; \
	  fi; \
	done; \
	echo "sign-off: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Accumulate loops of the fraction lanes on the routed top
loop-report-top:
	mkdir -p $(TOP_REPORTS)
	LOOP_LIBS='$(TOP_TIMING_LIBS)' LOOP_DB=$(TOP_RESULTS)/6_final.odb \
	LOOP_SPEF=$(TOP_RESULTS)/6_final_rcx.spef LOOP_SDC=$(TOP_CONSTRAINTS)/func.sdc PORT_CORNER=SS \
	LOOP_PATTERN='^g_lane\[\d+\]\.u_fraction\.sum\[' LOOP_REPORT=$(TOP_REPORTS)/loop_report.txt \
	  $(PNR) flow/loop_report.tcl > $(TOP_LOGS)/loop_report.log \
	  || { tail -20 $(TOP_LOGS)/loop_report.log; exit 1; }
	cat $(TOP_REPORTS)/loop_report.txt
