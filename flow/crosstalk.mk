# Crosstalk bound of both levels, included after flow/signoff.mk

# Inputs
# They default to the signed-off layouts, as flat timing does, and can be
# pointed at another layout on the command line.
CROSSTALK_TILE_NETLIST ?= $(FINAL_TILE_NETLIST)
CROSSTALK_TILE_SPEF_SS ?= $(call FINAL_TILE_SPEF,SS)
CROSSTALK_TILE_SPEF_FF ?= $(call FINAL_TILE_SPEF,FF)
CROSSTALK_TOP_NETLIST ?= $(FINAL_TOP_NETLIST)
CROSSTALK_TOP_SPEF_SS ?= $(call FINAL_TOP_SPEF,SS)
CROSSTALK_TOP_SPEF_FF ?= $(call FINAL_TOP_SPEF,FF)
CROSSTALK_LIBS_SS ?= $(call tile_libs,SS) $(SRAM_LIBS)
CROSSTALK_LIBS_FF ?= $(call tile_libs,FF) $(SRAM_LIBS)
CROSSTALK_TILE_CONSTRAINTS ?= constraints/sru_tile
CROSSTALK_TOP_CONSTRAINTS ?= constraints/sru
CROSSTALK_DIR ?= $(CHECKS)/crosstalk

# Factors on the coupling capacitances of the late and the early copy. A
# coupling's Miller factor lies between 0 and 2 as long as the aggressor
# switches no faster than the victim.
CROSSTALK_LATE ?= 2
CROSSTALK_EARLY ?= 0

crosstalk-tile crosstalk-top: private NUM_CORES := 4

.PHONY: crosstalk crosstalk-tile crosstalk-top

# $(call crosstalk_scale,SPEF,NAME) writes the late and the early copy of a
# SPEF as NAME_late.spef and NAME_early.spef
crosstalk_scale = \
  python3 flow/coupling_spef.py --factor $(CROSSTALK_LATE) $(1) $(CROSSTALK_DIR)/spef/$(2)_late.spef || failed=1; \
  python3 flow/coupling_spef.py --factor $(CROSSTALK_EARLY) $(1) $(CROSSTALK_DIR)/spef/$(2)_early.spef || failed=1;

# $(call crosstalk_session,LEVEL,MODE,CORNER,CHECKS,KIND) times one mode and
# corner of a level on the parasitics in the shell variables tile_late,
# tile_early, top_late and top_early, and keeps the seconds it took
crosstalk_session = \
  session_start=$$(date +%s.%N); \
  CROSSTALK_LEVEL=$(1) CROSSTALK_MODE=$(2) CROSSTALK_CORNER=$(3) PORT_CORNER=$(3) CROSSTALK_CHECKS='$(4)' \
  CROSSTALK_LIBS="$$libs_$(3)" CROSSTALK_SDC=$$constraints/$(2).sdc \
  CROSSTALK_TILE_NETLIST=$$tile_netlist CROSSTALK_TILE_LATE=$$tile_late CROSSTALK_TILE_EARLY=$$tile_early \
  CROSSTALK_TOP_NETLIST=$$top_netlist CROSSTALK_TOP_LATE=$$top_late CROSSTALK_TOP_EARLY=$$top_early \
  CROSSTALK_PATHS=10 CROSSTALK_REPORT=$(CROSSTALK_DIR)/$(1)_$(2)_$(3)_$(5).txt CROSSTALK_THROUGH='$(CROSSTALK_THROUGH)' \
  $(PNR) flow/crosstalk.tcl > $(CROSSTALK_DIR)/$(1)_$(2)_$(3)_$(5).log || failed=1; \
  awk -v start=$$session_start -v end=$$(date +%s.%N) 'BEGIN { printf "seconds %.1f\n", end - start }' \
    >> $(CROSSTALK_DIR)/$(1)_$(2)_$(3)_$(5).log; \
  sed -n '/^FAIL\|^Error\|^crosstalk through/p' $(CROSSTALK_DIR)/$(1)_$(2)_$(3)_$(5).log;

# $(call crosstalk_run,LEVEL,MODE,CORNER,CHECKS) times one mode and corner
# of a level on the bound and on the plain extraction, and prints one line
# with both
crosstalk_run = \
  tile_late=$(CROSSTALK_DIR)/spef/tile_$(3)_late.spef; tile_early=$(CROSSTALK_DIR)/spef/tile_$(3)_early.spef; \
  top_late=$(CROSSTALK_DIR)/spef/top_$(3)_late.spef; top_early=$(CROSSTALK_DIR)/spef/top_$(3)_early.spef; \
  $(call crosstalk_session,$(1),$(2),$(3),$(4),bound) \
  tile_late=$$tile_spef_$(3); tile_early=$$tile_spef_$(3); top_late=$$top_spef_$(3); top_early=$$top_spef_$(3); \
  $(call crosstalk_session,$(1),$(2),$(3),$(4),plain) \
  awk -v title="crosstalk $(1) $(2) $(3)" ' \
    FNR == 1 { kind = FILENAME ~ /_bound.log$$/ ? "bound" : "plain" } \
    /^result / { slack[kind, $$2] = $$3; if (kind == "bound") checks[++count] = $$2 } \
    /^seconds / { seconds[kind] = $$2 } \
    END { line = title ":"; \
          for (i = 1; i <= count; i++) \
            line = line sprintf(" %s %s ps (plain %s),", checks[i], slack["bound", checks[i]], \
                                (("plain", checks[i]) in slack) ? slack["plain", checks[i]] : "none"); \
          if (!count) line = line " no result,"; \
          printf "%s %.1f s\n", line, seconds["bound"] }' \
    $(CROSSTALK_DIR)/$(1)_$(2)_$(3)_bound.log $(CROSSTALK_DIR)/$(1)_$(2)_$(3)_plain.log;

# Setup and hold at SS, hold at FF, in both modes
crosstalk_level = \
  $(foreach mode,func shift,\
    $(call crosstalk_run,$(1),$(mode),SS,setup hold) \
    $(call crosstalk_run,$(1),$(mode),FF,hold))

# The inputs are read once into the shell, since the defaults look up the
# sign-off's report each time they are expanded
crosstalk-tile:
	@mkdir -p $(CROSSTALK_DIR)/spef
	@start=$$SECONDS; failed=0; \
	tile_netlist=$(CROSSTALK_TILE_NETLIST); tile_spef_SS=$(CROSSTALK_TILE_SPEF_SS); tile_spef_FF=$(CROSSTALK_TILE_SPEF_FF); \
	top_netlist=; top_spef_SS=; top_spef_FF=; \
	libs_SS='$(CROSSTALK_LIBS_SS)'; libs_FF='$(CROSSTALK_LIBS_FF)'; constraints=$(CROSSTALK_TILE_CONSTRAINTS); \
	$(foreach corner,SS FF,$(call crosstalk_scale,$$tile_spef_$(corner),tile_$(corner))) \
	$(call crosstalk_level,tile) \
	echo "crosstalk-tile: $$((SECONDS - start)) s, reports in $(CROSSTALK_DIR)"; \
	test $$failed -eq 0

crosstalk-top:
	@mkdir -p $(CROSSTALK_DIR)/spef
	@start=$$SECONDS; failed=0; \
	tile_netlist=$(CROSSTALK_TILE_NETLIST); tile_spef_SS=$(CROSSTALK_TILE_SPEF_SS); tile_spef_FF=$(CROSSTALK_TILE_SPEF_FF); \
	top_netlist=$(CROSSTALK_TOP_NETLIST); top_spef_SS=$(CROSSTALK_TOP_SPEF_SS); top_spef_FF=$(CROSSTALK_TOP_SPEF_FF); \
	libs_SS='$(CROSSTALK_LIBS_SS)'; libs_FF='$(CROSSTALK_LIBS_FF)'; constraints=$(CROSSTALK_TOP_CONSTRAINTS); \
	$(foreach corner,SS FF,\
	  $(call crosstalk_scale,$$tile_spef_$(corner),tile_$(corner)) \
	  $(call crosstalk_scale,$$top_spef_$(corner),top_$(corner))) \
	$(call crosstalk_level,top) \
	echo "crosstalk-top: $$((SECONDS - start)) s, reports in $(CROSSTALK_DIR)"; \
	test $$failed -eq 0

# Both levels run before the target fails. A miss that signoff/pending
# lists under crosstalk is reported as open.
crosstalk:
	@failed=0; \
	$(MAKE) --no-print-directory crosstalk-tile || failed=1; \
	$(MAKE) --no-print-directory crosstalk-top || failed=1; \
	listed=$$(sed -n 's/^$(PENDING_PREFIX)crosstalk  *//p' signoff/pending 2>/dev/null || true); \
	if [ $$failed -ne 0 ] && [ -n "$$listed" ]; then \
	  echo "OPEN crosstalk, listed in signoff/pending: $$listed"; \
	elif [ $$failed -eq 0 ] && [ -n "$$listed" ]; then \
	  echo "FAIL crosstalk passes, but signoff/pending still lists it"; exit 1; \
	else \
	  test $$failed -eq 0; \
	fi
