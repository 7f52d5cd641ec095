# Unit bench of the output buffer on release 1.5's RTL, with the check of pending

# BENCH_DIR, SIM_BENCH, BENCH_CELLS and OUTPUT_BUFFER_FILES come from
# tb/bench.mk and ECO15_SRC from release 1.5's top, so this file is included
# after both.
OUTPUT_BUFFER_R15_FILES = $(patsubst rtl/%,$(ECO15_SRC)/rtl/%,$(patsubst tb/%,$(ECO15_SRC)/tb/%,$(OUTPUT_BUFFER_FILES)))

.PHONY: bench-output-buffer-r15

bench-output-buffer-r15: eco15-sources
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	for loop in $(OUTPUT_BUFFER_LOOPS); do \
	  log=$(BENCH_DIR)/output_buffer_r15_loop$$loop.log; \
	  if $(SIM_BENCH) sru_output_buffer_tb $(BENCH_CELLS) $(OUTPUT_BUFFER_R15_FILES) +loop=$$loop > $$log 2>&1 \
	     && [ "$$(tail -n 1 $$log)" = 'BENCH PASS' ] \
	     && grep -q '^pending: .* checked every cycle$$' $$log; then \
	    echo "output buffer r15, loop $$loop: passed ($$(grep FIGURE $$log); $$(grep -m 1 '^pending:' $$log))"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "output buffer r15, loop $$loop: FAILED, see $$log"; \
	    grep -E 'ERROR|FIGURE|^pending:' $$log | head -5; \
	  fi; \
	done; \
	test $$failed -eq 0
