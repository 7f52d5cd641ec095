# Unit bench of the release 1.2 output stream counters, on the patched copy

# BENCH_DIR, SIM_BENCH and BENCH_CELLS come from tb/bench.mk, so this file is
# included after it.
ECO_SRC ?= build/eco/src
COUNTERS_FILES = $(ECO_SRC)/rtl/sru_clock_gate.sv $(ECO_SRC)/rtl/sru_stream_counters.sv \
                 eco/tb/sru_stream_counters_tb.sv

.PHONY: bench-counters

bench-counters: eco-sources
	@mkdir -p $(BENCH_DIR)
	@log=$(BENCH_DIR)/stream_counters.log; \
	if $(SIM_BENCH) sru_stream_counters_tb $(BENCH_CELLS) $(COUNTERS_FILES) > $$log 2>&1 \
	   && grep -qx 'BENCH PASS' $$log; then \
	  echo "stream counters: passed ($$(grep '^wraps' $$log))"; \
	else \
	  echo "stream counters: FAILED, see $$log"; \
	  grep -E 'ERROR|BENCH FAIL' $$log | head -5; \
	  exit 1; \
	fi
