# Clock insertion of the routed top
# Included at the end of the Makefile, after the sign-off checks, whose final
# views it reads. Each corner runs in a session of its own, and both run
# before the target fails on either.
CLOCK_REPORT_DIR := $(CHECKS)/clock_report
CLOCK_REPORT_SDC := constraints/sru/func.sdc

.PHONY: clock-report

clock-report: private NUM_CORES := 1

clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@start=$$SECONDS; failed=0; \
	$(foreach corner,SS FF,\
	  if CLOCK_DB=$(TOP_RESULTS)/6_final.odb CLOCK_SPEF=$(call FINAL_TOP_SPEF,$(corner)) \
	    CLOCK_LIBS='$(call corner_libs,$(corner)) $(SRAM_LIBS) $(call TOP_TILE_LIB,$(corner))' \
	    CLOCK_TILE_LIB=$(call TOP_TILE_LIB,$(corner)) CLOCK_CORNER=$(corner) CLOCK_SDC=$(CLOCK_REPORT_SDC) \
	    CLOCK_REPORT=$(CLOCK_REPORT_DIR)/$(corner).txt \
	    $(PNR) flow/clock_report.tcl > $(CLOCK_REPORT_DIR)/$(corner).log; then \
	    cat $(CLOCK_REPORT_DIR)/$(corner).txt; \
	    grep '^clock report' $(CLOCK_REPORT_DIR)/$(corner).log; \
	  else \
	    failed=1; tail -5 $(CLOCK_REPORT_DIR)/$(corner).log; \
	  fi;) \
	echo "clock-report: $$((SECONDS - start)) s, reports in $(CLOCK_REPORT_DIR)"; \
	test $$failed -eq 0
