# Top timed through the tile's Liberty view against flat timing, on the paths across the tiles' edges
# Included at the end of the Makefile, after flow/signoff.mk.

.PHONY: boundary-timing

boundary-timing: private NUM_CORES := 1

# Views and output folder can be given on the command line, to hold another
# set of views to the flat layout
BOUNDARY_VIEWS ?= $(TILE)/views
BOUNDARY_OUT ?= $(CHECKS)/boundary
BOUNDARY_TOLERANCE ?= 5

# Hold at both corners and setup at SS are judged, setup at FF is only
# reported. A miss that signoff/pending lists under boundary-timing is
# reported as open.
boundary_judged = $(if $(filter SS,$(1)),hold setup,hold)

boundary-timing:
	@mkdir -p $(BOUNDARY_OUT)
	@start=$$SECONDS; failed=0; \
	$(foreach corner,SS FF,\
	  BOUNDARY_CORNER=$(corner) PORT_CORNER=$(corner) BOUNDARY_LIBS='$(call tile_libs,$(corner)) $(SRAM_LIBS)' \
	  BOUNDARY_TILE_LIB=$(BOUNDARY_VIEWS)/sru_tile_$(corner).lib \
	  BOUNDARY_TOP_NETLIST=$(FINAL_TOP_NETLIST) BOUNDARY_TOP_SPEF=$(call FINAL_TOP_SPEF,$(corner)) \
	  BOUNDARY_TILE_NETLIST=$(FINAL_TILE_NETLIST) BOUNDARY_TILE_SPEF=$(call FINAL_TILE_SPEF,$(corner)) \
	  BOUNDARY_SDC=$(TOP_CONSTRAINTS)/func.sdc BOUNDARY_PATHS=10 BOUNDARY_TOLERANCE=$(BOUNDARY_TOLERANCE) \
	  BOUNDARY_JUDGED='$(call boundary_judged,$(corner))' BOUNDARY_REPORT=$(BOUNDARY_OUT)/func_$(corner).txt \
	  $(PNR) flow/boundary_timing.tcl > $(BOUNDARY_OUT)/func_$(corner).log \
	  || failed=1; \
	  sed -n '/^FAIL\|^Error\|^boundary timing/p' $(BOUNDARY_OUT)/func_$(corner).log;) \
	echo "boundary-timing: $$((SECONDS - start)) s, reports in $(BOUNDARY_OUT)"; \
	listed=$$(sed -n 's/^$(PENDING_PREFIX)boundary-timing  *//p' signoff/pending 2>/dev/null || true); \
	if [ $$failed -ne 0 ] && [ -n "$$listed" ]; then \
	  echo "OPEN boundary-timing, listed in signoff/pending: $$listed"; \
	elif [ $$failed -eq 0 ] && [ -n "$$listed" ]; then \
	  echo "FAIL boundary-timing passes, but signoff/pending still lists it"; exit 1; \
	else \
	  test $$failed -eq 0; \
	fi
