# Clock insertion of the routed top
# Included at the end of the Makefile, after the sign-off checks, whose final
# views it reads. Each corner runs in a session of its own, and both run
# before the target fails on either.
CLOCK_REPORT_DIR := $(CHECKS)/clock_report
CLOCK_REPORT_SDC = $(TOP_CONSTRAINTS)/func.sdc

.PHONY: clock-report

clock-report: private NUM_CORES := 1

clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@start=$$SECONDS; failed=0; \
	$(foreach corner,SS FF,\
	  if CLOCK_DB=$(TOP_RESULTS)/6_final.odb CLOCK_SPEF=$(call FINAL_TOP_SPEF,$(corner)) \
	    CLOCK_LIBS='$(call corner_libs,$(corner)) $(SRAM_LIBS) $(call TOP_TILE_LIB,$(corner))' \
	    CLOCK_TILE_LIB=$(call TOP_TILE_LIB,$(corner)) CLOCK_CORNER=$(corner) PORT_CORNER=$(corner) CLOCK_SDC=$(CLOCK_REPORT_SDC) \
	    CLOCK_REPORT=$(CLOCK_REPORT_DIR)/$(corner).txt \
	    $(PNR) flow/clock_report.tcl > $(CLOCK_REPORT_DIR)/$(corner).log; then \
	    cat $(CLOCK_REPORT_DIR)/$(corner).txt; \
	    grep '^clock report' $(CLOCK_REPORT_DIR)/$(corner).log; \
	  else \
	    failed=1; tail -5 $(CLOCK_REPORT_DIR)/$(corner).log; \
	  fi;) \
	echo "clock-report: $$((SECONDS - start)) s, reports in $(CLOCK_REPORT_DIR)"; \
	test $$failed -eq 0

# Clock arrival spread in flat timing
# The top's registers, each tile's, the SRAMs and the spare flops of both
# levels, on the same netlists and parasitics as flat-timing. Both corners
# run before the target fails on either.
CLOCK_SPREAD_DIR := $(CHECKS)/clock_spread

.PHONY: clock-spread

clock-spread: private NUM_CORES := 2

clock-spread:
	@mkdir -p $(CLOCK_SPREAD_DIR)
	@start=$$SECONDS; failed=0; \
	$(foreach corner,SS FF,\
	  if SPREAD_CORNER=$(corner) PORT_CORNER=$(corner) SPREAD_SDC=$(CLOCK_REPORT_SDC) \
	    SPREAD_LIBS='$(call tile_libs,$(corner)) $(SRAM_LIBS)' \
	    SPREAD_TILE_NETLIST=$(FINAL_TILE_NETLIST) SPREAD_TILE_SPEF=$(call FINAL_TILE_SPEF,$(corner)) \
	    SPREAD_TOP_NETLIST=$(FINAL_TOP_NETLIST) SPREAD_TOP_SPEF=$(call FINAL_TOP_SPEF,$(corner)) \
	    SPREAD_REPORT=$(CLOCK_SPREAD_DIR)/$(corner).txt \
	    $(PNR) flow/clock_spread.tcl > $(CLOCK_SPREAD_DIR)/$(corner).log; then \
	    cat $(CLOCK_SPREAD_DIR)/$(corner).txt; \
	  else \
	    failed=1; rm -f $(CLOCK_SPREAD_DIR)/$(corner).txt; tail -5 $(CLOCK_SPREAD_DIR)/$(corner).log; \
	  fi;) \
	echo "clock-spread: $$((SECONDS - start)) s, reports in $(CLOCK_SPREAD_DIR)"; \
	test $$failed -eq 0
