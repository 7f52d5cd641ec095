# Bohol-SRU synthesis and layout

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.NOTPARALLEL:

# At most six threads, pinned, since others share the machine
export NUM_CORES := 6
TILE_CPUS ?= 0-5
TILE_RUN = taskset -c $(TILE_CPUS)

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

# $(call stage,NAME,FILES,SETTINGS,COMMANDS) runs the commands unless the
# sha256 of the files and the settings equals the stamp of the last run. The
# time it took goes to stage_times.txt beside the stamps.
define stage
	@mkdir -p $(STAMPS)
	@key=$$( { sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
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
TILE_REPORTS := $(TILE)/reports/asap7/sru_tile/base
TILE_FLOORPLAN := flow/sru_tile/config.mk flow/sru_tile/pdn.tcl flow/sru_tile/pdn_pins.tcl flow/outline.py \
                  flow/scan_swap.tcl flow/check_layout.tcl flow/check_sdc.tcl
TILE_PLACE := flow/sru_tile/port_registers.tcl flow/sru_tile/pins.tcl flow/scan_stitch.tcl \
              flow/report_timing.tcl

ORFS_TILE = $(TILE_RUN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/sru_tile/config.mk WORK_HOME=$(TILE) \
            DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(NUM_CORES)

# $(call def,STAGE) writes the DEF of a stage's database beside it
def = ODB_FILE=$(TILE_RESULTS)/$(1).odb DEF_FILE=$(TILE_RESULTS)/$(1).def \
      $(TILE_RUN) $(PNR) $(FLOW_HOME)/scripts/write_def.tcl > $(TILE)/logs/$(1).def.log

# $(call check_sdc,STAGE,ENDPOINTS) holds every SDC of the tile to a stage's
# database, with the check of unconstrained endpoints if ENDPOINTS is 1
check_sdc = for sdc in $(TILE_SDC); do \
              CHECK_DB=$(TILE_RESULTS)/$(1).odb CHECK_LIBS='$(SS_LIBS)' CHECK_SDC=$$sdc CHECK_ENDPOINTS=$(2) \
              $(TILE_RUN) $(PNR) flow/check_sdc.tcl > $(TILE)/logs/$(1).$$(basename $$sdc .sdc).check.log \
              || { tail -20 $(TILE)/logs/$(1).$$(basename $$sdc .sdc).check.log; exit 1; }; \
            done

.PHONY: synth-tile floorplan-tile place-tile check-tile-floorplan

synth-tile:
	$(call stage,tile_synth,$(TILE_RTL) $(TILE_FLOW_SDC) tools/synth.tcl tools/tools.mk Makefile,\
	  $(SS_LIBS) $(SYNTH_DONT_USE),\
	  mkdir -p $(TILE)/synth; \
	  SYNTH_TOP=sru_tile SYNTH_SOURCES='$(TILE_RTL)' SYNTH_SDC=$(TILE_FLOW_SDC) \
	  SYNTH_RESULTS=$(TILE)/synth SYNTH_LIBS='$(SS_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  $(TILE_RUN) $(SYNTH) 2>&1 | tee $(TILE)/synth/synth.log)

floorplan-tile: synth-tile
	$(call stage,tile_floorplan,$(STAMPS)/tile_synth $(TILE_NETLIST) $(TILE_SDC) $(TILE_FLOORPLAN) tools/tools.mk,\
	  $(SS_LIBS) $(LAYOUT_DONT_USE),\
	  mkdir -p $(TILE)/logs; \
	  python3 flow/outline.py --netlist $(TILE_NETLIST) --top sru_tile \
	    --output $(TILE)/outline.mk $(SS_LIBS); \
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
	  $(TILE_RUN) $(PNR) flow/report_timing.tcl > $(TILE)/logs/3_place_timing.log; \
	  cat $(TILE_REPORTS)/3_place_timing.txt)

# Runs every time, on the placed tile and the flow's settings
check-tile-floorplan: place-tile
	python3 flow/check_floorplan.py --def $(TILE_RESULTS)/3_place.def \
	  --config flow/sru_tile/config.mk --outline $(TILE)/outline.mk

# Top level
include flow/sru/sru.mk
