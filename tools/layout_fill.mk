# fill, the last stage of each level: shapes drawn into a copy of the routed GDS, and the same metal
# shapes added to a copy of the routed database as fill, with its parasitics at each corner

FILL_PLAN := flow/fill/fill.json
FILL_PYTHON := $(or $(PYTHON_EXE),python3)
QUAD_FILL := $(LAYOUT)/antenna_quad_fill
TOP_FILL := $(LAYOUT)/riverbed_cpc_fill
FILL_STAGE := final.gds final.def final.odb final_slow.spef final_typ.spef final_fast.spef
# the routed top that the top's fill starts from: release 1.2's, or a build's own top
FILL_TOP_START ?= $(LAYOUT)/riverbed_cpc_fix
FILL_LAYOUTS := $(addprefix $(QUAD_FILL)/,$(FILL_STAGE)) $(addprefix $(TOP_FILL)/,$(FILL_STAGE))

.PHONY: fill-layout check-fill-timing check-fill-timing-bad

fill-layout: $(FILL_LAYOUTS)

# one level's fill: folder, routed folder, level, further inputs, further arguments of the fill script
define fill-stage
$1/inputs.sha: $2/final.gds $2/final.odb $4 FORCE
	$$(call refresh-stamp,$2/final.gds $2/final.odb $2/final.def $4 scripts/fill.py $(FILL_PLAN) flow/fill/fill.tcl \
		flow/common/final.tcl flow/$3/settings.tcl,$$(LAYOUT_THREADS))

$(addprefix $1/,$(FILL_STAGE)) &: $1/inputs.sha
	$(FILL_PYTHON) scripts/fill.py --gds $2/final.gds --def $2/final.def --top $3 --plan $(FILL_PLAN) --level $3 $5 \
		--out $1/filled.gds --shapes $1/fill_shapes.txt --report $1/fill.json > $1/fill.log 2>&1 || { tail -5 $1/fill.log; exit 1; }
	grep "^fill:" $1/fill.log
	FILL_LEVEL=$3 FILL_START=$(abspath $2) FILL_SHAPES=$(abspath $1/fill_shapes.txt) LAYOUT_RESULTS=$(abspath $1) \
		$(LAYPNR) -log $1/fill_database.log flow/fill/fill.tcl > /dev/null || { tail -20 $1/fill_database.log; exit 1; }
	grep "^fill:" $1/fill_database.log
	mv $1/filled.gds $1/final.gds
endef

$(eval $(call fill-stage,$(QUAD_FILL),$(QUAD),antenna_quad,,))
$(eval $(call fill-stage,$(TOP_FILL),$(FILL_TOP_START),riverbed_cpc,$(QUAD_FILL)/final.gds,--partition antenna_quad=$(QUAD_FILL)/final.gds))

# flat timing on the parasitics of both filled levels, against the same sessions on the routed ones

FILL_DIR ?= $(CHECKS)/fill
FILL_RUNS := filled:slow filled:shift_slow filled:fast filled:shift_fast

check-fill-timing check-fill-timing-bad: CHECK_LAYOUT = $(abspath $(RELEASE_LAYOUT))
check-fill-timing check-fill-timing-bad: CHECK_CONSTRAINTS = $(BUILD)/eco/fix_src/constraints

# one flat session on the filled parasitics: mode, corner, folder, extra SDC
fill-corner = $(call flat-corner,$1,$2,$4,$3,CHECK_QUAD_SPEF=$(abspath $(QUAD_FILL))/final_$2.spef \
	CHECK_TOP_SPEF=$(abspath $(TOP_FILL))/final_$2.spef CHECK_PARASITICS="both levels extracted with their fill")

check-fill-timing: FLAT_SCRIPT := scripts/fill_timing.tcl
check-fill-timing: $(FILL_LAYOUTS) | $(CHECKS)
	rm -rf $(FILL_DIR)
	mkdir -p $(FILL_DIR)/none $(FILL_DIR)/filled
	$(call flat-corner,func,slow,,$(FILL_DIR)/none)
	$(call flat-corner,shift,slow,,$(FILL_DIR)/none)
	$(call flat-corner,func,fast,,$(FILL_DIR)/none)
	$(call flat-corner,shift,fast,,$(FILL_DIR)/none)
	$(call fill-corner,func,slow,$(FILL_DIR)/filled)
	$(call fill-corner,shift,slow,$(FILL_DIR)/filled)
	$(call fill-corner,func,fast,$(FILL_DIR)/filled)
	$(call fill-corner,shift,fast,$(FILL_DIR)/filled)
	@python3 scripts/fill_slack.py $(FILL_DIR) $(FILL_RUNS) --table $(FILL_DIR)/slack.csv

# a clock cut short on the filled parasitics, and a missing session, which must both be refused
check-fill-timing-bad: FLAT_SCRIPT := scripts/fill_timing.tcl
check-fill-timing-bad: $(FILL_LAYOUTS) | $(CHECKS)
	test -f $(FILL_DIR)/none/slow/summary.txt || $(MAKE) --no-print-directory check-fill-timing
	rm -rf $(FILL_DIR)-bad
	mkdir -p $(FILL_DIR)-bad/none $(FILL_DIR)-bad/filled
	cp -r $(FILL_DIR)/none/slow $(FILL_DIR)-bad/none/
	$(call fill-corner,func,slow,$(FILL_DIR)-bad/filled,$(abspath tests/cases/flat_timing_violation.sdc))
	python3 scripts/fill_slack.py $(FILL_DIR)-bad filled:slow > $(FILL_DIR)-bad/slack.log 2>&1 || true
	@$(call expect-failure,$(FILL_DIR)-bad/slack.log,^fill_timing: FAIL func slow, filled parasitics: setup -)
	python3 scripts/fill_slack.py $(FILL_DIR)-bad filled:fast > $(FILL_DIR)-bad/missing.log 2>&1 || true
	@$(call expect-failure,$(FILL_DIR)-bad/missing.log,^fill_timing: FAIL fast, filled parasitics: no result)
