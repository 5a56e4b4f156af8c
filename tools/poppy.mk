# the testbench runs in Poppy, with the same plusargs as in Verilator

POPPY_DIR := $(BUILD)/bench/poppy
# the testbench folder of the design under test; a patched copy names its own
BENCH_INC ?= tb

.PHONY: bench-four-state

$(POPPY_DIR)/files.f: $(BENCH_DESIGN) tb/bench.mk tools/poppy.mk
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' tb/cell_models.sv $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) > $@

bench-four-state: $(POPPY_DIR)/files.f
	@mkdir -p $(POPPY_DIR)/runs
	@failed=0; begin=$$(date +%s.%N); \
	while read -r name args; do \
		log=$(POPPY_DIR)/runs/$$name.log; \
		seed=$$(sed -n 's/.*+seed=\([0-9]*\).*/\1/p' <<< "$$args"); \
		start=""; \
		if [[ "$$args" == *rand+reset* ]]; then start="-initreg random:$$seed"; fi; \
		status=0; \
		poppy sim -f $(POPPY_DIR)/files.f -DFUNCTIONAL -I $(BENCH_INC) --timescale 1ns/1ps --cache $(POPPY_DIR)/cache \
			--top riverbed_tb --seed $$seed $$start $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "four-state: $$name passed"; \
		else \
			echo "four-state: $$name FAILED ($$log)"; failed=1; \
		fi; \
	done < <($(BENCH_LIST)); \
	echo "four-state: all runs in $$(python3 -c "print(round($$(date +%s.%N) - $$begin, 1))") s"; \
	test $$failed -eq 0

# release 1.3's runs in the patched copy of the sources, with the copy's testbench folder
.PHONY: bench-four-state-1.3

bench-four-state-1.3: cases-source
	$(MAKE) --no-print-directory bench-four-state BENCH_DESIGN=designs/riverbed_cpc_cases.json \
		BENCH_INC=$(CASES_SOURCE)/tb POPPY_DIR=$(BUILD)/bench_1_3/poppy
