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
