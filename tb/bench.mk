# Unit benches, run outside the sign-off

BENCH_DIR ?= $(CURDIR)/build/bench
SIM_BENCH ?= bash tools/simulate_bench.sh
BENCH_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Output buffer behind the sequencer's credit loop. Loop 27 is the top's own,
# and at loop 30 the ring's skip is what holds the rate.
OUTPUT_BUFFER_FILES := rtl/sru_pkg.sv rtl/sru_clock_gate.sv rtl/sru_sram_256x64.sv \
                       tb/models/fakeram_256x64.sv rtl/sru_output_fifo.sv \
                       rtl/sru_output_ring.sv rtl/sru_output_buffer.sv \
                       tb/sru_output_buffer_tb.sv
OUTPUT_BUFFER_LOOPS := 27 30

.PHONY: bench-output-buffer

bench-output-buffer:
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	for loop in $(OUTPUT_BUFFER_LOOPS); do \
	  log=$(BENCH_DIR)/output_buffer_loop$$loop.log; \
	  if $(SIM_BENCH) sru_output_buffer_tb $(BENCH_CELLS) $(OUTPUT_BUFFER_FILES) +loop=$$loop > $$log 2>&1 \
	     && grep -qx 'BENCH PASS' $$log; then \
	    echo "output buffer, loop $$loop: passed ($$(grep FIGURE $$log))"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "output buffer, loop $$loop: FAILED, see $$log"; \
	    grep -E 'ERROR|FIGURE' $$log | head -5; \
	  fi; \
	done; \
	test $$failed -eq 0

# Port timing around both resets, TCMD values and PREADY, at the top
INTERFACE_FILES := rtl/sru_pkg.sv $(filter-out rtl/sru_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                   tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv \
                   tb/sru_tb_pkg.sv tb/sru_interface_tb.sv

.PHONY: bench-interface

bench-interface:
	@mkdir -p $(BENCH_DIR)
	@log=$(BENCH_DIR)/interface.log; \
	if $(SIM_BENCH) sru_interface_tb $(BENCH_CELLS) $(INTERFACE_FILES) > $$log 2>&1 \
	   && grep -qx 'BENCH PASS' $$log; then \
	  echo "interface: passed"; \
	else \
	  echo "interface: FAILED, see $$log"; \
	  grep -iE 'error|fatal' $$log | head -5; \
	  exit 1; \
	fi
