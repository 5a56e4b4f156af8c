SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

BUILD ?= build
PDK_ROOT ?= /opt/pdk
LEVELS := antenna_quad riverbed_cpc
RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: FORCE synth synth-counts equivalence equivalence-placed early signoff-ci signoff release release-layout handoff-tables views ci

# a stamp that is rewritten only when the hash of its files and words changes, so that a stage
# reruns on a change of content and never on a touched file alone
define refresh-stamp
@mkdir -p $(@D)
@{ sha256sum $1; echo '$2'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# testbench, simulator runs and layout
-include tb/bench.mk
include $(filter-out tools/flow.mk,$(sort $(wildcard tools/*.mk)))

QUAD_PLACED_DEF ?= $(BUILD)/layout/antenna_quad/placed.def
QUAD_PLACED_NETLIST ?= $(BUILD)/layout/antenna_quad/placed.v

# synthesis and equivalence
include tools/flow.mk

synth: $(foreach level,$(LEVELS),$(BUILD)/synth/$(level)/$(level).v)

synth-counts: $(foreach level,$(LEVELS),$(BUILD)/synth/$(level)/hierarchy/$(level).v)

equivalence: $(EQUIVALENCE_SYNTH)

equivalence-placed: $(EQUIVALENCE_PLACED)

# sign-off of the sources at both levels side by side, mutants and coverage included
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

# release 1.0's two levels, release 1.1's changed top and release 1.2's fixed top, whose sources are
# the patched copies
CI_CONFIGS := $(LEVELS) riverbed_cpc_eco riverbed_cpc_fix

signoff-ci: change-source fix-source
	mkdir -p $(BUILD)/signoff-ci
	status=0; \
	for config in $(CI_CONFIGS); do \
		signoff run -j 4 signoff/$$config.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-ci/$$config \
			> $(BUILD)/signoff-ci/$$config.log 2>&1 & \
	done; \
	for config in $(CI_CONFIGS); do wait -n || status=1; done; \
	cat $(foreach config,$(CI_CONFIGS),$(BUILD)/signoff-ci/$(config).log); \
	exit $$status

# the partition is judged on its placed layout, the top on its netlist until CI places it
early: $(QUAD_PLACED_DEF) $(BUILD)/synth/riverbed_cpc/riverbed_cpc.v
	status=0; \
	signoff run -j 4 signoff/antenna_quad.toml --early $(QUAD_PLACED_DEF) --out $(BUILD)/early/antenna_quad || status=1; \
	signoff run -j 4 signoff/riverbed_cpc.toml --early $(BUILD)/synth/riverbed_cpc/riverbed_cpc.v --out $(BUILD)/early/riverbed_cpc || status=1; \
	exit $$status

# release 1.2 is the partition of release 1.0 and the top with release 1.1's change and release 1.2's
# fix, which two ECOs make in turn on release 1.0's routed top; the own checks and tables read them
# through a folder of links
RELEASE_CONFIGS := antenna_quad riverbed_cpc_fix
RELEASE_LAYOUT := $(BUILD)/release_layout
RELEASE_CHECKS := CHECK_LAYOUT=$(abspath $(RELEASE_LAYOUT)) CHECK_CONSTRAINTS=$(BUILD)/eco/fix_src/constraints \
	CHECK_DESIGN_FILE=designs/riverbed_cpc_fix.json PATHS_RECORDED_AS=riverbed_cpc=riverbed_cpc_fix

release-layout: layout-final change-layout fix-layout
	mkdir -p $(RELEASE_LAYOUT)
	ln -sfn $(abspath $(BUILD)/layout/antenna_quad) $(RELEASE_LAYOUT)/antenna_quad
	ln -sfn $(abspath $(BUILD)/layout/riverbed_cpc_fix) $(RELEASE_LAYOUT)/riverbed_cpc

# the frozen table of the changed top, written from the change stages' record and committed; the
# check refuses a build whose record differs from the committed table
FROZEN_TABLE := signoff/riverbed_cpc_eco.frozen.toml
FROZEN_ARGS = --start build/layout/riverbed_cpc/final.def --new-flops 'u_config_engine.queue_high_water*' \
	--start-netlist $(TOP)/final.v \
	$(CHANGE)/change.txt $(CHANGE)/change_repair.txt

FIX_FROZEN_TABLE := signoff/riverbed_cpc_fix.frozen.toml
FIX_FROZEN_ARGS = --start build/layout/riverbed_cpc_eco/final.def --start-netlist $(CHANGE)/final.v \
	--new-flops 'u_reset_pipe.lead*' --new-flops 'u_ahb_crossing.settle*' --new-flops 'u_ahb_crossing.posting*' \
	--trees 'clk and hclk trees' $(FIX)/change.txt $(FIX)/change_repair.txt

.PHONY: frozen-table frozen-table-check

frozen-table: $(CHANGE)/final.odb $(FIX)/final.odb
	python3 scripts/frozen_table.py $(FROZEN_ARGS) --out $(FROZEN_TABLE)
	python3 scripts/frozen_table.py $(FIX_FROZEN_ARGS) --out $(FIX_FROZEN_TABLE)

frozen-table-check: $(CHANGE)/final.odb $(FIX)/final.odb
	python3 scripts/frozen_table.py $(FROZEN_ARGS) --out $(CHANGE)/frozen.toml
	cmp $(CHANGE)/frozen.toml $(FROZEN_TABLE) || { echo "frozen-table-check: the change's record differs from $(FROZEN_TABLE)"; exit 1; }
	python3 scripts/frozen_table.py $(FIX_FROZEN_ARGS) --out $(FIX)/frozen.toml
	cmp $(FIX)/frozen.toml $(FIX_FROZEN_TABLE) || { echo "frozen-table-check: the fix's record differs from $(FIX_FROZEN_TABLE)"; exit 1; }

# the sources of a named release for a reader: rtl/, constraints/, model/ and tb/ of release 1.0 as
# they stand, of release 1.1 with its patch in eco/ applied, and of release 1.2 with the reset_window
# run and the fix applied on top of release 1.1's
RELEASE ?= 1.2
RELEASE_SOURCES := $(BUILD)/release_sources/$(RELEASE)
release_source_folder = $(if $(filter 1.0,$1),.,$(if $(filter 1.1,$1),$(CHANGE_SOURCE),$(if $(filter 1.2,$1),$(FIX_SOURCE))))

.PHONY: release-sources

release-sources: $(if $(filter 1.1,$(RELEASE)),change-source,$(if $(filter 1.2,$(RELEASE)),fix-source))
	@test -n "$(call release_source_folder,$(RELEASE))" || { echo "release-sources: no release $(RELEASE); releases are 1.0, 1.1 and 1.2"; exit 1; }
	rm -rf $(RELEASE_SOURCES)
	mkdir -p $(RELEASE_SOURCES)
	cp -r $(addprefix $(call release_source_folder,$(RELEASE))/,$(CHANGE_FOLDERS)) $(RELEASE_SOURCES)/
	@echo "release-sources: the sources of release $(RELEASE) are in $(RELEASE_SOURCES)"

# bench runs of a patched copy of the sources; they run inside the copy, so that the copy's own
# tb/bench.mk includes its own testbench folder, from a design file whose paths lead into the copy
patched_design = python3 -c "import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + '/'; \
	f = lambda x: x[len(p):] if x.startswith(p) else x; d['files'] = [f(x) for x in d['files']]; \
	d['bench']['files'] = [f(x) for x in d['bench']['files']]; d['bench']['inc'] = [f(x) for x in d['bench'].get('inc', [])]; \
	json.dump(d, open(sys.argv[3], 'w'), indent=2)"
patched_bench = $(patched_design) $1 $2 $2/bench.json && \
	$(MAKE) --no-print-directory -C $2 -f tb/bench.mk bench SHELL=bash BENCH_DESIGN=bench.json \
		BUILD=$(abspath $(BUILD)) BENCH_DIR=$(abspath $(BUILD))/$3

# the reset_window run on release 1.1's sources, which it was written to show failing, every run
# on release 1.2's, and on release 1.3's bench cases of the reset table
.PHONY: bench-window-1.1 bench-1.2 bench-1.3 bench-all-1.3

bench-window-1.1: window-source
	$(call patched_bench,designs/riverbed_cpc_window.json,$(WINDOW_SOURCE),bench_window_1_1)

bench-1.2: fix-source
	$(call patched_bench,designs/riverbed_cpc_fix.json,$(FIX_SOURCE),bench_1_2)

bench-1.3: cases-source
	$(call patched_bench,designs/riverbed_cpc_cases.json,$(CASES_SOURCE),bench_1_3)

# both simulators and the broken copies; each step runs even when an earlier one fails
bench-all-1.3:
	status=0; \
	for target in bench-1.3 bench-four-state-1.3 bench-faults-1.3; do \
		$(MAKE) --no-print-directory $$target || { echo "bench-all-1.3: $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# the partition first, since the top's check of levels reads its report
signoff: release-layout views
	status=0; \
	$(MAKE) --no-print-directory frozen-table-check || status=1; \
	for config in $(RELEASE_CONFIGS); do \
		signoff run -j 8 signoff/$$config.toml || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks $(RELEASE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff-tables $(RELEASE_CHECKS) || status=1; \
	exit $$status

# the release bars of both levels on the build that signoff made
release: release-layout views
	status=0; \
	for config in $(RELEASE_CONFIGS); do \
		signoff run -j 8 signoff/$$config.toml --release --out $(BUILD)/release/$$config || status=1; \
	done; \
	exit $$status

# generated tables and pictures of the final layouts: the latency table and port-budget slacks in
# doc/, the worst paths and exceptions, the layer density of the assembled GDS, both pictures
handoff-tables:
	status=0; \
	for target in latency-table port-budgets worst-paths metal-density layout-picture; do \
		$(MAKE) --no-print-directory $$target || { echo "handoff-tables: $$target FAILED"; status=1; }; \
	done; \
	exit $$status

# hand-off views of both levels: GDS, LEF, Liberty of each corner, netlist, SPEF of each corner, SDC
views: $(QUAD_FINAL_VIEWS) $(QUAD_VIEWS) $(FIX_FINAL_VIEWS) $(FIX_VIEWS)
	@printf '%s\n' $^

# every step that CI runs, in order; each runs even if an earlier one failed
CI_STEPS := check-tools signoff-ci synth place-ci equivalence-placed early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); verdict=passed; \
		else \
			failed=$$((failed + 1)); verdict=FAILED; \
		fi; \
		echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# clock latency table of the flat layout, with LAYOUT_COMMIT naming the layout's commit where it is not HEAD

.PHONY: latency-table latency-table-bad

latency-table: check-flat-sessions
	python3 scripts/latency_table.py --flat $(FLAT_DIR) --out doc/latency.rst $(if $(LAYOUT_COMMIT),--layout-commit $(LAYOUT_COMMIT))

latency-table-bad: | $(CHECKS)
	python3 scripts/latency_table.py --flat tests/cases/latency_missing_sram --out $(CHECKS)/latency-bad.rst \
		> $(CHECKS)/latency-bad.log 2>&1 || true
	@$(call expect-failure,$(CHECKS)/latency-bad.log,^latency_table: FAIL fast: 13 SRAM clock pins)
	python3 scripts/latency_table.py --flat tests/cases/latency_missing_sram --corners slow,typ --out $(CHECKS)/latency-bad.rst \
		> $(CHECKS)/latency-bad.log 2>&1 || true
	@$(call expect-failure,$(CHECKS)/latency-bad.log,^latency_table: FAIL typ: cannot read)
