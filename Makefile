SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

BUILD ?= build
PDK_ROOT ?= /opt/pdk
LEVELS := antenna_quad riverbed_cpc
RTL_FILES := $(sort $(wildcard rtl/*.sv))

.PHONY: FORCE synth synth-counts equivalence equivalence-placed early signoff-ci signoff release handoff-tables views ci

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

signoff-ci:
	mkdir -p $(BUILD)/signoff-ci
	status=0; \
	for level in $(LEVELS); do \
		signoff run -j 4 signoff/$$level.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-ci/$$level \
			> $(BUILD)/signoff-ci/$$level.log 2>&1 & \
	done; \
	for level in $(LEVELS); do wait -n || status=1; done; \
	cat $(foreach level,$(LEVELS),$(BUILD)/signoff-ci/$(level).log); \
	exit $$status

# the partition is judged on its placed layout, the top on its netlist until CI places it
early: $(QUAD_PLACED_DEF) $(BUILD)/synth/riverbed_cpc/riverbed_cpc.v
	status=0; \
	signoff run -j 4 signoff/antenna_quad.toml --early $(QUAD_PLACED_DEF) --out $(BUILD)/early/antenna_quad || status=1; \
	signoff run -j 4 signoff/riverbed_cpc.toml --early $(BUILD)/synth/riverbed_cpc/riverbed_cpc.v --out $(BUILD)/early/riverbed_cpc || status=1; \
	exit $$status

# the partition first, since the top's check of levels reads its report
signoff: layout-final views
	status=0; \
	signoff run -j 8 signoff/antenna_quad.toml || status=1; \
	signoff run -j 8 signoff/riverbed_cpc.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-tables || status=1; \
	exit $$status

# the release bars of both levels on the build that signoff made
release: layout-final views
	status=0; \
	for level in $(LEVELS); do \
		signoff run -j 8 signoff/$$level.toml --release --out $(BUILD)/release/$$level || status=1; \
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
views: $(QUAD_FINAL_VIEWS) $(QUAD_VIEWS) $(TOP_FINAL_VIEWS) $(TOP_VIEWS)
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
