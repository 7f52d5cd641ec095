# Cells and power by class at both levels
# Included after flow/signoff.mk. Reads every stage database of the current
# build and both sign-off folders, whose power reports must be of the same
# layouts.
CELL_REPORT_DIR := $(CHECKS)/cell_report
CELL_SIGNOFF := build/signoff
CELL_STAGES ?= 1_synth 2_1_floorplan 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
               3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 6_final

.PHONY: cell-report

cell-report: private NUM_CORES := 2

cell-report:
	@mkdir -p $(CELL_REPORT_DIR)
	@start=$$SECONDS; \
	$(foreach level,sru_tile:$(TILE_RESULTS) sru:$(TOP_RESULTS),\
	  name=$(word 1,$(subst :, ,$(level))); \
	  CELL_RESULTS=$(word 2,$(subst :, ,$(level))) CELL_STAGES='$(CELL_STAGES)' \
	    CELL_TSV=$(CELL_REPORT_DIR)/$$name.tsv CELL_STAGE_TSV=$(CELL_REPORT_DIR)/$${name}_stages.tsv \
	    $(PNR) flow/cell_classes.tcl > $(CELL_REPORT_DIR)/$$name.log \
	    || { grep -m3 '^Error' $(CELL_REPORT_DIR)/$$name.log; exit 1; };) \
	python3 flow/cell_classes.py --level tile --cells $(CELL_REPORT_DIR)/sru_tile.tsv \
	  --stages $(CELL_REPORT_DIR)/sru_tile_stages.tsv --signoff $(CELL_SIGNOFF)/$(TILE_SIGNOFF_NAME) \
	  --buffers $(CELL_REPORT_DIR)/sru_tile_buffers.tsv --out $(CELL_REPORT_DIR)/sru_tile.rst; \
	python3 flow/cell_classes.py --level top --cells $(CELL_REPORT_DIR)/sru.tsv \
	  --stages $(CELL_REPORT_DIR)/sru_stages.tsv --signoff $(CELL_SIGNOFF)/$(TOP_SIGNOFF_NAME) \
	  --tile-signoff $(CELL_SIGNOFF)/$(TILE_SIGNOFF_NAME) --limits signoff/sru.limits.toml \
	  --buffers $(CELL_REPORT_DIR)/sru_buffers.tsv --out $(CELL_REPORT_DIR)/sru.rst; \
	echo "cell-report: $$((SECONDS - start)) s, tables in $(CELL_REPORT_DIR)"

# Top of release 1.3
# Its stage list holds the routed database from before the repair against
# the crosstalk bound (5_2_route_plain). Only the top is read: the tile
# ECO's stage history is release 1.2's. Variables are recursive, since the
# release's own paths are set after this file is included.
CELL_R13_REPORT_DIR ?= $(CHECKS)/r13/cell_report
CELL_R13_RESULTS ?= $(R13_RESULTS)
CELL_R13_SIGNOFF ?= build/signoff/sru_r13
CELL_R13_TILE_SIGNOFF ?= build/signoff/sru_tile_eco
CELL_R13_STAGES ?= 1_synth 2_1_floorplan 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
                   3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route_plain 5_2_route 6_final

.PHONY: cell-report-r13 power-classes-r13

cell-report-r13: private NUM_CORES := 2

cell-report-r13:
	@mkdir -p $(CELL_R13_REPORT_DIR)
	@start=$$SECONDS; \
	CELL_RESULTS=$(CELL_R13_RESULTS) CELL_STAGES='$(CELL_R13_STAGES)' \
	  CELL_TSV=$(CELL_R13_REPORT_DIR)/sru.tsv CELL_STAGE_TSV=$(CELL_R13_REPORT_DIR)/sru_stages.tsv \
	  $(PNR) flow/cell_classes.tcl > $(CELL_R13_REPORT_DIR)/sru.log \
	  || { grep -m3 '^Error' $(CELL_R13_REPORT_DIR)/sru.log; exit 1; }; \
	python3 flow/cell_classes.py --level top --cells $(CELL_R13_REPORT_DIR)/sru.tsv \
	  --stages $(CELL_R13_REPORT_DIR)/sru_stages.tsv --signoff $(CELL_R13_SIGNOFF) \
	  --tile-signoff $(CELL_R13_TILE_SIGNOFF) --limits signoff/sru.limits.toml \
	  --stage-label '5_2_route_plain=detailed route' --stage-label '5_2_route=repair after routing' \
	  --buffers $(CELL_R13_REPORT_DIR)/sru_buffers.tsv --out $(CELL_R13_REPORT_DIR)/sru.rst; \
	echo "cell-report-r13: $$((SECONDS - start)) s, tables in $(CELL_R13_REPORT_DIR)"

# The top's own power by class, on the sign-off's power run and parasitics
# The capacitance session reads the flow's final database of the same
# layout, because the router can't read the sign-off's own.
power-classes-r13: private NUM_CORES := 2

power-classes-r13:
	@mkdir -p $(CELL_R13_REPORT_DIR)
	python3 flow/power_classes.py --signoff $(CELL_R13_SIGNOFF) --db $(CELL_R13_RESULTS)/6_final.odb \
	  --pnr '$(PNR)' --out $(CELL_R13_REPORT_DIR)/sru_power.rst
