# Release 1.5's layouts timed at the 1.1 GHz period (909 ps)

DIAG_DIR ?= build/diag1100
DIAG_TILE_NETLIST ?= build/signoff/sru_tile_eco/layout/final.v
DIAG_TILE_SPEF = build/signoff/sru_tile_eco/parasitics/$(1).spef
DIAG_TOP_NETLIST ?= build/signoff/sru_r15/layout/final.v
DIAG_TOP_SPEF = build/signoff/sru_r15/parasitics/$(1).spef
DIAG_TILE_SDC ?= constraints/sru_tile/func.sdc
DIAG_TOP_SDC ?= constraints/sru_1_4/func.sdc
DIAG_LIBS = $(call tile_libs,$(1)) $(SRAM_LIBS)
DIAG_PERIOD ?= 909

diagnosis-1100 loop-floor-1100: private NUM_CORES := 4

.PHONY: diagnosis-1100 loop-floor-1100

# $(call diag_scale,SPEF,NAME) writes NAME_late.spef (couplings x2) and
# NAME_early.spef (couplings x0)
diag_scale = \
  test -s $(DIAG_DIR)/spef/$(2)_late.spef -a $(DIAG_DIR)/spef/$(2)_late.spef -nt $(1) || \
    python3 flow/coupling_spef.py --factor 2 $(1) $(DIAG_DIR)/spef/$(2)_late.spef; \
  test -s $(DIAG_DIR)/spef/$(2)_early.spef -a $(DIAG_DIR)/spef/$(2)_early.spef -nt $(1) || \
    python3 flow/coupling_spef.py --factor 0 $(1) $(DIAG_DIR)/spef/$(2)_early.spef;

# $(call diag_sdc,SDC,NAME) copies an SDC with only the core clock's period
# changed. The top's SDC sources its port reference from its own folder, so
# that file goes beside the copy.
diag_sdc = \
  mkdir -p $(DIAG_DIR)/sdc/$(2); \
  cp $(dir $(1))*.tcl $(DIAG_DIR)/sdc/$(2)/ 2>/dev/null || true; \
  sed 's/^\(create_clock -name clk -period\) 1000 /\1 $(DIAG_PERIOD) /' $(1) > $(DIAG_DIR)/sdc/$(2)/func.sdc; \
  test $$(grep -c '^create_clock -name clk -period $(DIAG_PERIOD) ' $(DIAG_DIR)/sdc/$(2)/func.sdc) -eq 1;

# $(call diag_session,LEVEL,CORNER,CHECKS,KIND,LATE_TILE,EARLY_TILE,LATE_TOP,EARLY_TOP)
diag_session = \
  ( start=$$(date +%s); \
    DIAG_LEVEL=$(1) PORT_CORNER=$(2) DIAG_CHECKS='$(3)' DIAG_LIBS='$(call DIAG_LIBS,$(2))' \
    DIAG_SDC=$(DIAG_DIR)/sdc/$(1)/func.sdc DIAG_TILE_NETLIST=$(DIAG_TILE_NETLIST) DIAG_TOP_NETLIST=$(DIAG_TOP_NETLIST) \
    DIAG_TILE_LATE=$(5) DIAG_TILE_EARLY=$(6) DIAG_TOP_LATE=$(7) DIAG_TOP_EARLY=$(8) \
    DIAG_TABLE=$(DIAG_DIR)/$(1)_$(2)_$(4).tsv \
    $(PNR) flow/diagnosis_1100.tcl > $(DIAG_DIR)/$(1)_$(2)_$(4).log 2>&1 && status=0 || status=$$?; \
    echo "seconds $$(( $$(date +%s) - start ))" >> $(DIAG_DIR)/$(1)_$(2)_$(4).log; \
    grep -q '^result ' $(DIAG_DIR)/$(1)_$(2)_$(4).log && ! grep -q '^Error' $(DIAG_DIR)/$(1)_$(2)_$(4).log && \
    test $$status -eq 0 )

# Plain and bound side by side
diag_pair = \
  $(call diag_session,$(1),$(2),$(3),plain,$(call DIAG_TILE_SPEF,$(2)),$(call DIAG_TILE_SPEF,$(2)),$(call DIAG_TOP_SPEF,$(2)),$(call DIAG_TOP_SPEF,$(2))) & plain=$$!; \
  $(call diag_session,$(1),$(2),$(3),bound,$(DIAG_DIR)/spef/tile_$(2)_late.spef,$(DIAG_DIR)/spef/tile_$(2)_early.spef,$(DIAG_DIR)/spef/top_$(2)_late.spef,$(DIAG_DIR)/spef/top_$(2)_early.spef) || failed=1; \
  wait $$plain || failed=1; \
  grep -H '^result\|^seconds\|^Error' $(DIAG_DIR)/$(1)_$(2)_plain.log $(DIAG_DIR)/$(1)_$(2)_bound.log;

diagnosis-1100:
	@mkdir -p $(DIAG_DIR)/spef
	@start=$$SECONDS; failed=0; \
	$(foreach corner,SS FF,\
	  $(call diag_scale,$(call DIAG_TILE_SPEF,$(corner)),tile_$(corner)) \
	  $(call diag_scale,$(call DIAG_TOP_SPEF,$(corner)),top_$(corner))) \
	$(call diag_sdc,$(DIAG_TILE_SDC),tile) \
	$(call diag_sdc,$(DIAG_TOP_SDC),top) \
	$(foreach level,tile top,\
	  $(call diag_pair,$(level),SS,setup hold) \
	  $(call diag_pair,$(level),FF,hold)) \
	python3 flow/diagnosis_classes.py $(DIAG_DIR) > $(DIAG_DIR)/classes.txt || failed=1; \
	cat $(DIAG_DIR)/classes.txt; \
	echo "diagnosis-1100: $$((SECONDS - start)) s, tables in $(DIAG_DIR)"; \
	test $$failed -eq 0

# $(call floor_session,LEVEL,KIND,LATE_TILE,EARLY_TILE,LATE_TOP,EARLY_TOP)
floor_session = \
  ( start=$$(date +%s); \
    FLOOR_LEVEL=$(1) FLOOR_KIND=$(2) PORT_CORNER=SS FLOOR_LIBS='$(call DIAG_LIBS,SS)' FLOOR_SDC=$(DIAG_DIR)/sdc/$(1)/func.sdc \
    FLOOR_TILE_NETLIST=$(DIAG_TILE_NETLIST) FLOOR_TOP_NETLIST=$(DIAG_TOP_NETLIST) \
    FLOOR_TILE_LATE=$(3) FLOOR_TILE_EARLY=$(4) FLOOR_TOP_LATE=$(5) FLOOR_TOP_EARLY=$(6) FLOOR_REPORT=$(DIAG_DIR)/loop_floor_$(1)_$(2).txt \
    $(PNR) flow/loop_floor.tcl > $(DIAG_DIR)/loop_floor_$(1)_$(2).log 2>&1 && status=0 || status=$$?; \
    echo "seconds $$(( $$(date +%s) - start ))" >> $(DIAG_DIR)/loop_floor_$(1)_$(2).log; \
    grep -q '^floor ' $(DIAG_DIR)/loop_floor_$(1)_$(2).log && ! grep -q '^Error' $(DIAG_DIR)/loop_floor_$(1)_$(2).log && \
    test $$status -eq 0 )

# Plain and bound side by side, setup at SS only
loop-floor-1100:
	@mkdir -p $(DIAG_DIR)/spef
	@start=$$SECONDS; failed=0; \
	$(call diag_scale,$(call DIAG_TILE_SPEF,SS),tile_SS) \
	$(call diag_scale,$(call DIAG_TOP_SPEF,SS),top_SS) \
	$(call diag_sdc,$(DIAG_TILE_SDC),tile) \
	$(call diag_sdc,$(DIAG_TOP_SDC),top) \
	$(foreach level,tile top,\
	  $(call floor_session,$(level),plain,$(call DIAG_TILE_SPEF,SS),$(call DIAG_TILE_SPEF,SS),$(call DIAG_TOP_SPEF,SS),$(call DIAG_TOP_SPEF,SS)) & plain=$$!; \
	  $(call floor_session,$(level),bound,$(DIAG_DIR)/spef/tile_SS_late.spef,$(DIAG_DIR)/spef/tile_SS_early.spef,$(DIAG_DIR)/spef/top_SS_late.spef,$(DIAG_DIR)/spef/top_SS_early.spef) || failed=1; \
	  wait $$plain || failed=1;) \
	grep -h '^floor\|^Error' $(DIAG_DIR)/loop_floor_*_plain.log $(DIAG_DIR)/loop_floor_*_bound.log; \
	grep -H '^seconds' $(DIAG_DIR)/loop_floor_*.log; \
	echo "loop-floor-1100: $$((SECONDS - start)) s, reports in $(DIAG_DIR)"; \
	test $$failed -eq 0
