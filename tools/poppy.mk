# the testbench runs in Poppy, with the same plusargs as in Verilator

POPPY_DIR := $(BUILD)/bench/poppy
# the testbench folder of the design under test; a patched copy names its own
BENCH_INC ?= tb
# further defines of the four-state runs
POPPY_DEFINES ?=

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
		poppy sim -f $(POPPY_DIR)/files.f -DFUNCTIONAL $(POPPY_DEFINES) -I $(BENCH_INC) --timescale 1ns/1ps --cache $(POPPY_DIR)/cache \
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

# release 1.3's cases against broken copies of the RTL in tests/cases/reset_cases_faults: each copy must fail
# every run or finding that its patch lists after "expect:", with the plusargs it lists after "plusargs:".
# The unbroken copy must pass both runs with the pickup one cycle earlier than the interface reference gives,
# which is where the ports put it, so that a fault judged with that figure is refused for its own sake
CASES_FAULTS := $(sort $(wildcard tests/cases/reset_cases_faults/*.patch))
FAULTS_SOURCE = $(CASES_SOURCE)
FAULTS_DIR = $(BUILD)/bench_1_3/faults
PORT_PICKUP := +pickup_early=29 +pickup_late=31
UNBROKEN_PLUSARGS = $(PORT_PICKUP)
# set where the copy's bench holds the corrected figure: the patches' own pickup plusargs are then dropped
FAULTS_OWN_FIGURE =

.PHONY: bench-faults-1.3 cases-faults

bench-faults-1.3: cases-source
	$(MAKE) --no-print-directory cases-faults BENCH_DESIGN=designs/riverbed_cpc_cases.json \
		POPPY_DIR=$(BUILD)/bench_1_3/poppy

cases-faults: $(POPPY_DIR)/files.f
	@status=0; \
	mkdir -p $(FAULTS_DIR); \
	for run in pickup reset_cases; do \
		log=$(FAULTS_DIR)/unbroken_$$run.log; \
		poppy sim -f $(POPPY_DIR)/files.f -DFUNCTIONAL -I $(FAULTS_SOURCE)/tb --timescale 1ns/1ps \
			--cache $(FAULTS_DIR)/cache --top riverbed_tb --seed 12 +test=$$run +seed=12 $(UNBROKEN_PLUSARGS) \
			+period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
		if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "faults: unbroken copy passes $$run$(if $(UNBROKEN_PLUSARGS), with $(UNBROKEN_PLUSARGS))"; \
		else echo "faults: unbroken copy FAILS $$run$(if $(UNBROKEN_PLUSARGS), with $(UNBROKEN_PLUSARGS)) ($$log)"; status=1; fi; \
	done; \
	for fault in $(CASES_FAULTS); do \
		name=$$(basename $$fault .patch); copy=$(FAULTS_DIR)/$$name; \
		rm -rf $$copy; mkdir -p $$copy; \
		cp -r $(addprefix $(FAULTS_SOURCE)/,$(CHANGE_FOLDERS)) $$copy/; \
		patch -p1 -s -d $$copy < $$fault || { echo "faults: $$name does not apply"; status=1; continue; }; \
		sed 's#^$(FAULTS_SOURCE)/#$(abspath $(FAULTS_DIR))/'$$name'/#' $(POPPY_DIR)/files.f > $$copy/files.f; \
		expected=$$(sed -n 's/^expect: //p' $$fault); extra=$$(sed -n 's/^plusargs: //p' $$fault); \
		if [ -n "$(FAULTS_OWN_FIGURE)" ]; then extra=$$(sed -E 's/\+pickup_(early|late)=[0-9]+//g' <<< "$$extra"); fi; \
		findings=$$(tr ' ' '\n' <<< "$$expected" | grep -v '^pickup$$' | paste -sd, -); \
		missed=""; \
		for run in pickup reset_cases; do \
			if [ $$run = pickup ] && ! grep -qw pickup <<< "$$expected"; then continue; fi; \
			if [ $$run = reset_cases ] && [ -z "$$findings" ]; then continue; fi; \
			log=$$copy/$$run.log; \
			poppy sim -f $$copy/files.f -DFUNCTIONAL -I $$copy/tb --timescale 1ns/1ps --cache $$copy/cache \
				--top riverbed_tb --seed 12 +test=$$run +seed=12 +cases=$$findings $$extra \
				+period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
			if [ $$run = pickup ]; then \
				grep -q '^BENCH FAIL' $$log || missed="$$missed pickup"; \
			else \
				for finding in $$(tr ',' ' ' <<< "$$findings"); do \
					grep -q "finding $$finding: .* FAILED" $$log || missed="$$missed $$finding"; \
				done; \
			fi; \
		done; \
		if [ -z "$$missed" ]; then echo "faults: $$name refused by $$expected"; \
		else echo "faults: $$name NOT refused by$$missed"; status=1; fi; \
	done; \
	test $$status -eq 0

# the same runs and broken copies on the copy with the corrected reset table, whose bench holds the figure
.PHONY: bench-four-state-pickup bench-faults-pickup

bench-four-state-pickup: pickup-source
	$(MAKE) --no-print-directory bench-four-state BENCH_DESIGN=designs/riverbed_cpc_pickup.json \
		BENCH_INC=$(PICKUP_SOURCE)/tb POPPY_DIR=$(BUILD)/bench_pickup/poppy

bench-faults-pickup: pickup-source
	$(MAKE) --no-print-directory cases-faults BENCH_DESIGN=designs/riverbed_cpc_pickup.json \
		POPPY_DIR=$(BUILD)/bench_pickup/poppy FAULTS_SOURCE=$(PICKUP_SOURCE) FAULTS_DIR=$(BUILD)/bench_pickup/faults \
		UNBROKEN_PLUSARGS= FAULTS_OWN_FIGURE=1

# release 1.5's and release 1.6's sources, every run with the clock-gate checks of their bench patch
.PHONY: bench-four-state-power bench-four-state-order

bench-four-state-power: power-source
	$(MAKE) --no-print-directory bench-four-state BENCH_DESIGN=designs/riverbed_cpc_power.json \
		BENCH_INC=$(POWER_SOURCE)/tb POPPY_DIR=$(BUILD)/bench_power/poppy POPPY_DEFINES=-DGATE_CHECKS

bench-four-state-order: power-source
	$(MAKE) --no-print-directory bench-four-state BENCH_DESIGN=designs/riverbed_cpc_order.json \
		BENCH_INC=$(ORDER_SOURCE)/tb POPPY_DIR=$(BUILD)/bench_order/poppy POPPY_DEFINES=-DGATE_CHECKS

# the host-access tests on release 1.6's sources with the clock-gate checks, on release 1.4's RTL
# and on release 1.5's RTL; the Makefile gives the copies and design files
.PHONY: bench-host-access bench-unmended-runs bench-before-order-runs

bench-host-access:
	$(MAKE) --no-print-directory bench-four-state BENCH_DESIGN=$(HOST_ACCESS_DIR)/design.json \
		BENCH_INC=$(ORDER_SOURCE)/tb POPPY_DIR=$(HOST_ACCESS_DIR)/poppy POPPY_DEFINES="-DGATE_CHECKS -DHOST_ACCESS_CASES"

bench-unmended-runs:
	$(MAKE) --no-print-directory bench-four-state BENCH_DESIGN=$(UNMENDED_DIR)/design.json \
		BENCH_INC=$(UNMENDED_SOURCE)/tb POPPY_DIR=$(UNMENDED_DIR)/poppy POPPY_DEFINES=-DHOST_ACCESS_CASES

bench-before-order-runs:
	$(MAKE) --no-print-directory bench-four-state BENCH_DESIGN=$(BEFORE_ORDER_DIR)/design.json \
		BENCH_INC=$(BEFORE_ORDER_SOURCE)/tb POPPY_DIR=$(BEFORE_ORDER_DIR)/poppy POPPY_DEFINES="-DGATE_CHECKS -DHOST_ACCESS_CASES"
