# Release 1.7: the input stream's ready gated by the core reset, in both
# parts. The mended RTL is release 1.5's with one more patch, in a copy of
# its own; the interface bench gets its release 1.7 checks as a patch too.

ECO17 := $(CURDIR)/build/eco17
ECO17_SRC := build/eco17/src
ECO17_PATCHES := $(ECO15_PATCHES) eco/rtl_1_7.patch eco/tb_1_7.patch

.PHONY: eco17-sources

eco17-sources:
	@rm -rf $(ECO17_SRC).new
	@mkdir -p $(ECO17_SRC).new
	@cp -r rtl tb $(ECO17_SRC).new/
	@for patch in $(ECO17_PATCHES); do \
	  patch -s -p1 -d $(ECO17_SRC).new < $$patch || { echo "eco17-sources: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO17_SRC)
	@mv $(ECO17_SRC).new $(ECO17_SRC)
	@echo "eco17-sources: $(ECO17_PATCHES) applied in $(ECO17_SRC)"

ECO17_TOP_SOURCES = $(ECO17_SRC)/rtl/sru_pkg.sv $(filter-out $(ECO17_SRC)/rtl/sru_pkg.sv,$(sort $(wildcard $(ECO17_SRC)/rtl/*.sv)))

# Interface bench of release 1.7 on its RTL, and on release 1.5's RTL, where
# it must fail at edge 3 of rst_n and for no other reason
INTERFACE_R17_BENCH = $(ECO17_SRC)/tb/sru_tb_pkg.sv $(ECO17_SRC)/tb/sru_interface_tb.sv
INTERFACE_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
interface_rtl = $(1)/rtl/sru_pkg.sv $(filter-out $(1)/rtl/sru_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv)))
INTERFACE_EDGE_3 := beat taken at edge 3

.PHONY: bench-interface-r17 bench-interface-r17-unmended

bench-interface-r17: eco17-sources
	@mkdir -p $(BENCH_DIR)
	@log=$(BENCH_DIR)/interface_r17.log; \
	if $(SIM_BENCH) sru_interface_tb $(BENCH_CELLS) $(call interface_rtl,$(ECO17_SRC)) $(INTERFACE_MODELS) \
	     $(INTERFACE_R17_BENCH) > $$log 2>&1 && grep -qx 'BENCH PASS' $$log \
	   && grep -qE '^in_ready at edge 3: in_valid high in [1-9][0-9]* resets, 0 beats taken$$' $$log; then \
	  echo "interface r17: passed ($$(grep -m 1 '^in_ready at edge 3:' $$log))"; \
	else \
	  echo "interface r17: FAILED, see $$log"; \
	  grep -iE 'error|fatal' $$log | head -5; \
	  exit 1; \
	fi

bench-interface-r17-unmended: eco15-sources eco17-sources
	@mkdir -p $(BENCH_DIR)
	@log=$(BENCH_DIR)/interface_r17_unmended.log; \
	if $(SIM_BENCH) sru_interface_tb $(BENCH_CELLS) $(call interface_rtl,$(ECO15_SRC)) $(INTERFACE_MODELS) \
	     $(INTERFACE_R17_BENCH) > $$log 2>&1; then \
	  echo "interface r17 on release 1.5's RTL: passed, but it must fail at edge 3"; exit 1; \
	fi; \
	others=$$(grep '^ERROR' $$log | grep -vc '$(INTERFACE_EDGE_3)' || true); \
	seen=$$(grep '^ERROR' $$log | grep -c '$(INTERFACE_EDGE_3)' || true); \
	if [ "$$seen" -gt 0 ] && [ "$$others" -eq 0 ]; then \
	  echo "interface r17 on release 1.5's RTL: fails as expected, $$seen errors '$(INTERFACE_EDGE_3)' and no other"; \
	else \
	  echo "interface r17 on release 1.5's RTL: $$seen errors '$(INTERFACE_EDGE_3)', $$others others, see $$log"; \
	  grep '^ERROR' $$log | head -5; exit 1; \
	fi
