# own checks beside sign-off

CHECKS := $(BUILD)/checks
CHECK_LAYOUT := $(BUILD)/layout
CHECK_THREADS ?= 8
CHECK_SESSION := laypnr -threads $(CHECK_THREADS) -exit
CHECK_TIMEOUT ?= 1800
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MEMORIES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_QUAD_VIEWS := $(CHECK_LAYOUT)/antenna_quad
# constraints and RTL of the design under check; release 1.1 names the changed copies
CHECK_CONSTRAINTS ?= constraints
CHECK_DESIGN_FILE ?= designs/riverbed_cpc.json
export CHECK_CONSTRAINTS

# newest layout stage of each level, unless named on the command line
CHECK_STAGES ?= final 5_3_eco 5_2_route 5_1_grt 4_cts 3_place
check_stage = $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(CHECK_LAYOUT)/$1/$(stage).def),$(stage))))
QUAD_CHECK_STAGE ?= $(call check_stage,antenna_quad)
TOP_CHECK_STAGE ?= $(call check_stage,riverbed_cpc)
QUAD_CHECK_DEF = $(CHECK_LAYOUT)/antenna_quad/$(QUAD_CHECK_STAGE).def
TOP_CHECK_DEF = $(CHECK_LAYOUT)/riverbed_cpc/$(TOP_CHECK_STAGE).def
QUAD_CHECK_NETLIST = $(CHECK_LAYOUT)/antenna_quad/$(QUAD_CHECK_STAGE).v
TOP_CHECK_NETLIST = $(CHECK_LAYOUT)/riverbed_cpc/$(TOP_CHECK_STAGE).v

OWN_CHECKS := check-scan check-reset-state check-flat-timing check-fill-timing check-clock-tree check-utilization check-hold-cells check-ir-drop

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) check-flat-sessions

own-checks: | $(CHECKS)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.out 2>&1; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		echo "own-checks: $$verdict $$check in $$(( $$(date +%s) - start )) s"; \
		grep -h -E "^([a-z_]+: (PASS|FAIL)|ir_drop: )" $(CHECKS)/$$check.out | sed 's/^/    /' || true; \
	done; \
	echo "$$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# every check on its bad input, each of which must fail with its own verdict
own-checks-bad: | $(CHECKS)
	@failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check-bad > $(CHECKS)/$$check-bad.out 2>&1; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		echo "own-checks-bad: $$verdict $$check refuses its bad input"; \
	done; \
	test $$failed -eq 0

$(CHECKS):
	mkdir -p $@

# show that a check fails on a bad input: $1 is the log, $2 the verdict pattern it must print
define expect-failure
if grep -q -E "$2" $1; then grep -h -E "$2" $1 | head -3; else echo "$@: the bad input was not refused" >&2; tail -5 $1 >&2; exit 1; fi
endef

# scan shift through every chain of both levels

SCAN_DIR := $(CHECKS)/scan
SCAN_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	--top-module scan_shift_tb -j $(CHECK_THREADS)
SCAN_RUN_ARGS := +verilator+rand+reset+2 +verilator+seed+1 +seed=1

# cell functions from the kit's Liberty, SRAMs as black boxes, since no chain passes through them
$(SCAN_DIR)/cells.v: | $(CHECKS)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@.new" \
		> $(SCAN_DIR)/cells.log 2>&1 || { tail -5 $(SCAN_DIR)/cells.log; exit 1; }
	mv $@.new $@

$(SCAN_DIR)/srams.v: | $(CHECKS)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(foreach memory,$(CHECK_MEMORIES),$(CHECK_KIT)/sg13g2_sram/lib/$(memory)_typ_1p20V_25C.lib); write_verilog -noattr -blackboxes $@.new" \
		> $(SCAN_DIR)/srams.log 2>&1 || { tail -5 $(SCAN_DIR)/srams.log; exit 1; }
	mv $@.new $@

# trace, build and shift one netlist: name, netlist, top, chains, chains through partitions, defines and files
define scan-shift
	python3 scripts/scan_chains.py $2 --top $3 --chains $4 $(if $5,--block-chains $5) --plusargs $(SCAN_DIR)/$1.args \
		> $(SCAN_DIR)/$1.trace.log 2>&1; status=$$?; grep -E "FAIL|PASS" $(SCAN_DIR)/$1.trace.log; test $$status -eq 0
	$(SCAN_VERILATOR) $6 --Mdir $(SCAN_DIR)/$1 $(SCAN_DIR)/cells.v $(SCAN_DIR)/srams.v tb/cell_models.sv $7 $2 tb/scan_shift_tb.sv \
		> $(SCAN_DIR)/$1.build.log 2>&1 || { grep -m 10 "%Error" $(SCAN_DIR)/$1.build.log; exit 1; }
	timeout $(CHECK_TIMEOUT) $(SCAN_DIR)/$1/Vscan_shift_tb $(SCAN_RUN_ARGS) $$(cat $(SCAN_DIR)/$1.args) > $(SCAN_DIR)/$1.run.log 2>&1 || true
	grep "^scan_shift: FAIL" $(SCAN_DIR)/$1.run.log || true
	grep -q "^scan_shift: PASS" $(SCAN_DIR)/$1.run.log && echo "scan_shift: PASS $1 ($3, $$(grep -h '^scan_shift: PASS' $(SCAN_DIR)/$1.run.log | cut -d' ' -f3-))"
endef

check-scan: $(SCAN_DIR)/cells.v $(SCAN_DIR)/srams.v
	@echo "scan: partition $(QUAD_CHECK_NETLIST), top $(TOP_CHECK_NETLIST)"
	$(call scan-shift,antenna_quad,$(QUAD_CHECK_NETLIST),antenna_quad,0-3,,,)
	$(call scan-shift,riverbed_cpc,$(TOP_CHECK_NETLIST),riverbed_cpc,0-19,0-15,-DSCAN_TOP,tb/scan_partition_stub.sv)

# a copy of the partition netlist with the scan input of one flop in chain 1 tied low; the trace and
# the shift, with the lengths of the intact netlist, must both refuse it
check-scan-bad: $(SCAN_DIR)/cells.v $(SCAN_DIR)/srams.v
	python3 scripts/scan_chains.py $(QUAD_CHECK_NETLIST) --top antenna_quad --chains 0-3 --plusargs $(SCAN_DIR)/intact.args \
		--cut-chain 1 --cut-out $(SCAN_DIR)/antenna_quad_cut.v > $(SCAN_DIR)/cut.log 2>&1
	grep "wrote" $(SCAN_DIR)/cut.log
	python3 scripts/scan_chains.py $(SCAN_DIR)/antenna_quad_cut.v --top antenna_quad --chains 0-3 > $(SCAN_DIR)/cut.trace.log 2>&1 || true
	@$(call expect-failure,$(SCAN_DIR)/cut.trace.log,^scan_chains: FAIL chain 1)
	$(SCAN_VERILATOR) --Mdir $(SCAN_DIR)/cut $(SCAN_DIR)/cells.v $(SCAN_DIR)/srams.v tb/cell_models.sv $(SCAN_DIR)/antenna_quad_cut.v \
		tb/scan_shift_tb.sv > $(SCAN_DIR)/cut.build.log 2>&1 || { grep -m 10 "%Error" $(SCAN_DIR)/cut.build.log; exit 1; }
	timeout $(CHECK_TIMEOUT) $(SCAN_DIR)/cut/Vscan_shift_tb $(SCAN_RUN_ARGS) $$(cat $(SCAN_DIR)/intact.args) > $(SCAN_DIR)/cut.run.log 2>&1 || true
	@$(call expect-failure,$(SCAN_DIR)/cut.run.log,^scan_shift: FAIL chain 1)

# four-state start of the RTL, control outputs after both resets

RESET_DIR := $(CHECKS)/reset_state
RESET_SRAM_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach memory,$(CHECK_MEMORIES),$(CHECK_KIT)/sg13g2_sram/verilog/$(memory).v)

$(RESET_DIR)/files.f: $(CHECK_DESIGN_FILE) FORCE | $(CHECKS)
	mkdir -p $(@D)
	{ echo "+define+FUNCTIONAL"; printf '%s\n' $(RESET_SRAM_MODELS) tb/cell_models.sv; \
		python3 -c "import json; print('\n'.join(json.load(open('$<'))['files']))"; echo tb/reset_state_tb.sv; } > $@

define reset-state
	timeout $(CHECK_TIMEOUT) poppy sim -f $(RESET_DIR)/files.f --top reset_state_tb --seed 1 --threads $(CHECK_THREADS) \
		$2 > $(RESET_DIR)/$1.log 2>&1 || true
endef

check-reset-state: $(RESET_DIR)/files.f
	$(call reset-state,run,)
	grep -h "reset_state: FAIL" $(RESET_DIR)/run.log || true
	grep "^reset_state: PASS" $(RESET_DIR)/run.log

check-reset-state-bad: $(RESET_DIR)/files.f
	$(call reset-state,early_release,$$(cat tests/cases/reset_state_early_release.args))
	@$(call expect-failure,$(RESET_DIR)/early_release.log,reset_state: FAIL)

# flat timing of both levels, one session per mode and corner

FLAT_DIR := $(CHECKS)/flat
FLAT_RUNS := slow fast shift_slow shift_fast
STAGE_antenna_quad = $(QUAD_CHECK_STAGE)
STAGE_riverbed_cpc = $(TOP_CHECK_STAGE)

# each level's parasitics come from the layout flow's extraction at each corner where it wrote one
# beside the DEF, otherwise from a session of our own on that DEF
layout_spef = $(CHECK_LAYOUT)/$1/$(STAGE_$1)_$2.spef
level_extracted = $(and $(wildcard $(call layout_spef,$1,slow)),$(wildcard $(call layout_spef,$1,fast)))
level_netlist = $(if $(call level_extracted,$1),$(CHECK_LAYOUT)/$1/$(STAGE_$1).v,$(FLAT_DIR)/$1.v)
level_spef = $(if $(call level_extracted,$1),$(call layout_spef,$1,$2),$(FLAT_DIR)/$1.spef)
level_label = $(if $(call level_extracted,$1),extracted at each corner from $(STAGE_$1),$$(cat $(FLAT_DIR)/$1.spef.kind 2>/dev/null) from $(STAGE_$1))

# one level's own parasitics: design, further variables
define level-parasitics
	$(if $(call level_extracted,$1),,CHECK_DESIGN=$1 CHECK_DEF=$(CHECK_LAYOUT)/$1/$(STAGE_$1).def CHECK_SPEF=$(FLAT_DIR)/$1.spef \
		CHECK_NETLIST=$(FLAT_DIR)/$1.v $2 $(CHECK_SESSION) -log $(FLAT_DIR)/$1.log scripts/level_parasitics.tcl > /dev/null 2>&1 \
		|| { grep -h "FAIL\|ERROR" $(FLAT_DIR)/$1.log; true; })
endef

# func results keep the bare corner name as their folder, which the clock tree check reads
flat_run = $(if $(filter func,$1),$2,$1_$2)

# the session's script; a target that reports more from the same session names its own
FLAT_SCRIPT ?= scripts/flat_timing.tcl

# one mode at one corner: mode, corner, extra SDC, folder, variables that replace the usual ones
define flat-corner
	CHECK_MODE=$1 CHECK_CORNER=$2 CHECK_QUAD_NETLIST=$(call level_netlist,antenna_quad) CHECK_QUAD_SPEF=$(call level_spef,antenna_quad,$2) \
		CHECK_TOP_NETLIST=$(call level_netlist,riverbed_cpc) CHECK_TOP_SPEF=$(call level_spef,riverbed_cpc,$2) \
		CHECK_PARASITICS="partition $(call level_label,antenna_quad), top $(call level_label,riverbed_cpc)" \
		CHECK_EXTRA_SDC=$3 CHECK_SDC=$(CHECK_CONSTRAINTS)/riverbed_cpc.$1.sdc CHECK_OUT=$4/$(call flat_run,$1,$2) $5 \
		timeout $(CHECK_TIMEOUT) $(CHECK_SESSION) -log $4/$(call flat_run,$1,$2).log $(FLAT_SCRIPT) > /dev/null 2>&1 || true
	grep -h "^flat_timing:" $4/$(call flat_run,$1,$2).log \
		|| { echo "flat_timing: FAIL $1 $2: the session ended early"; tail -3 $4/$(call flat_run,$1,$2).log; }
endef

check-flat-sessions: | $(CHECKS)
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	$(call level-parasitics,antenna_quad,)
	$(call level-parasitics,riverbed_cpc,CHECK_BLOCK_VIEWS=$(CHECK_QUAD_VIEWS))
	$(call flat-corner,func,slow,,$(FLAT_DIR))
	$(call flat-corner,func,fast,,$(FLAT_DIR))
	$(call flat-corner,shift,slow,,$(FLAT_DIR))
	$(call flat-corner,shift,fast,,$(FLAT_DIR))

check-flat-timing: check-flat-sessions
	@failed=""; \
	for run in $(FLAT_RUNS); do \
		grep -q '^flat_timing: PASS' $(FLAT_DIR)/$$run/summary.txt 2>/dev/null || failed="$$failed $$run"; \
	done; \
	if [ -z "$$failed" ]; then echo "flat_timing: PASS setup and hold in func and shift at slow and fast"; \
	else echo "flat_timing: FAIL in$$failed, see $(FLAT_DIR)/*/paths.rpt"; exit 1; fi

# a missing SPEF, a setup violation in func and a hold violation on the scan ports in shift, each
# at both corners in its own session
check-flat-timing-bad: | $(CHECKS)
	test -f $(FLAT_DIR)/slow/summary.txt || $(MAKE) --no-print-directory check-flat-sessions
	rm -rf $(FLAT_DIR)-bad
	mkdir -p $(FLAT_DIR)-bad/missing $(FLAT_DIR)-bad/violation $(FLAT_DIR)-bad/shift_hold
	$(call flat-corner,func,slow,,$(FLAT_DIR)-bad/missing,CHECK_TOP_SPEF=$(FLAT_DIR)-bad/missing/riverbed_cpc.spef)
	@$(call expect-failure,$(FLAT_DIR)-bad/missing/slow.log,flat_timing: FAIL func slow: missing)
	$(call flat-corner,func,slow,$(abspath tests/cases/flat_timing_violation.sdc),$(FLAT_DIR)-bad/violation)
	$(call flat-corner,func,fast,$(abspath tests/cases/flat_timing_violation.sdc),$(FLAT_DIR)-bad/violation)
	@$(call expect-failure,$(FLAT_DIR)-bad/violation/slow/summary.txt,flat_timing: FAIL func slow setup wns -)
	@$(call expect-failure,$(FLAT_DIR)-bad/violation/fast/summary.txt,flat_timing: FAIL func fast setup wns -)
	$(call flat-corner,shift,slow,$(abspath tests/cases/flat_timing_shift_hold.sdc),$(FLAT_DIR)-bad/shift_hold)
	$(call flat-corner,shift,fast,$(abspath tests/cases/flat_timing_shift_hold.sdc),$(FLAT_DIR)-bad/shift_hold)
	@$(call expect-failure,$(FLAT_DIR)-bad/shift_hold/shift_slow/summary.txt,flat_timing: FAIL shift slow .* hold wns -)
	@$(call expect-failure,$(FLAT_DIR)-bad/shift_hold/shift_fast/summary.txt,flat_timing: FAIL shift fast .* hold wns -)
	@$(call expect-failure,$(FLAT_DIR)-bad/shift_hold/shift_fast/hold.csv,^scan_in.[0-9]+..u_quad[0-3]/.*/SCD.-[0-9.]+.top.u_quad[0-3].yes$$)

# clock insertion and skew from the flat sessions, and the latency table

CLOCK_DIR := $(CHECKS)/clock

check-clock-tree: check-flat-sessions
	python3 scripts/clock_tree.py --flat $(FLAT_DIR) --out $(CLOCK_DIR)

check-clock-tree-bad: | $(CHECKS)
	python3 scripts/clock_tree.py --flat tests/cases/clock_tree_late --out $(CHECKS)/clock-bad > $(CHECKS)/clock-bad.log 2>&1 || true
	@$(call expect-failure,$(CHECKS)/clock-bad.log,clock_tree: FAIL (slow|fast) clk)

# partition utilization and the channels between partitions

# a layout session with one result line: name, design, DEF, further variables
define layout-session
	CHECK_DESIGN=$2 CHECK_DEF=$3 $4 timeout $(CHECK_TIMEOUT) $(CHECK_SESSION) -log $(CHECKS)/$1.log scripts/$5.tcl > /dev/null 2>&1; \
		status=$$?; grep -h "^$5:" $(CHECKS)/$1.log || echo "$5: FAIL $2: the session ended early"; exit $$status
endef

check-utilization: | $(CHECKS)
	@status=0; \
	( $(call layout-session,utilization_quad,antenna_quad,$(QUAD_CHECK_DEF),,utilization) ) || status=1; \
	( $(call layout-session,utilization_top,riverbed_cpc,$(TOP_CHECK_DEF),CHECK_BLOCK_VIEWS=$(CHECK_QUAD_VIEWS),utilization) ) || status=1; \
	exit $$status

check-utilization-bad: | $(CHECKS)
	@( $(call layout-session,utilization_bad_quad,antenna_quad,tests/cases/utilization_overfull.def,,utilization) ) || true
	@$(call expect-failure,$(CHECKS)/utilization_bad_quad.log,^utilization: FAIL antenna_quad)
	@( $(call layout-session,utilization_bad_top,riverbed_cpc,tests/cases/channels_wide.def,CHECK_BLOCK_VIEWS=$(CHECK_QUAD_VIEWS),utilization) ) || true
	@$(call expect-failure,$(CHECKS)/utilization_bad_top.log,^utilization: FAIL riverbed_cpc channels)

# hold cells against the cell area of each level

check-hold-cells: | $(CHECKS)
	@status=0; \
	( $(call layout-session,hold_quad,antenna_quad,$(QUAD_CHECK_DEF),,hold_cells) ) || status=1; \
	( $(call layout-session,hold_top,riverbed_cpc,$(TOP_CHECK_DEF),CHECK_BLOCK_VIEWS=$(CHECK_QUAD_VIEWS),hold_cells) ) || status=1; \
	exit $$status

check-hold-cells-bad: | $(CHECKS)
	@( $(call layout-session,hold_bad,antenna_quad,tests/cases/hold_heavy.def,,hold_cells) ) || true
	@$(call expect-failure,$(CHECKS)/hold_bad.log,^hold_cells: FAIL)

# static drop of both levels together, since sign-off judges each level's own share

IR_DIR := $(CHECKS)/ir
IR_CORNERS := slow typ fast
IR_SHARES := --share antenna_quad=2.0 --share riverbed_cpc=1.0
IR_COPIES := riverbed_tb/dut/u_quad0 riverbed_tb/dut/u_quad1 riverbed_tb/dut/u_quad2 riverbed_tb/dut/u_quad3

# workload activity of the routed netlists, all four partition copies included

ACTIVITY_DIR := $(CHECKS)/activity
ACTIVITY_BINARY := $(ACTIVITY_DIR)/obj/Vriverbed_tb
ACTIVITY_SAIF := $(ACTIVITY_DIR)/workload.saif
ACTIVITY_RUN = $(call design_field,next(run for run in d['bench']['plusargs'] if '+test=workload' in run.split())) +period_ns=$(BENCH_PERIOD)
# the testbench of the release under check, which a patch in eco/ may have changed
check_bench_field = $(shell python3 -c "import json; d = json.load(open('$(CHECK_DESIGN_FILE)')); print($1)")
ACTIVITY_BENCH = $(call check_bench_field,' '.join(d['bench']['files']))
ACTIVITY_INC = $(call check_bench_field,(d['bench'].get('inc') or ['tb'])[0])
ACTIVITY_SOURCES = tb/cell_models.sv $(QUAD_CHECK_NETLIST) $(TOP_CHECK_NETLIST) $(ACTIVITY_BENCH) $(ACTIVITY_INC)/riverbed_tests.svh tb/activity_window.sv

# the netlists are hashed rather than named as prerequisites, so that this check never starts a layout run
$(ACTIVITY_DIR)/inputs.sha: FORCE
	$(call refresh-stamp,$(ACTIVITY_SOURCES),)

# the bench's test thread, its tasks inlined, is one coroutine of 18 MB that the simulator cannot split,
# and at -O1 the compiler took over half an hour on it. Files that large are compiled at -O0 without the
# precompiled header, which was built at -O1, and the netlist and trace code keep -O1.
ACTIVITY_COMPILE := $(ACTIVITY_DIR)/compile.mk

# under an outer jobserver the simulator drops its -j and the compile gets only the slots that are free,
# so MAKEFLAGS is cleared
$(ACTIVITY_BINARY): $(ACTIVITY_DIR)/inputs.sha $(SCAN_DIR)/cells.v
	mkdir -p $(ACTIVITY_DIR)
	printf '%s\n' 'OPT_FAST = -O1' 'OPT_SLOW = -O1' 'large := $$(patsubst %.cpp,%.o,$$(shell find . -maxdepth 1 -name "*.cpp" -size +4M))' \
		'$$(large): OPT_FAST = -O0' '$$(large): VK_PCH_I_FAST = -include $$(VM_PREFIX)__pch.h' > $(ACTIVITY_COMPILE)
	MAKEFLAGS= verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps -I$(ACTIVITY_INC) --top-module riverbed_tb \
		-j $(CHECK_THREADS) --output-split 4000 -MAKEFLAGS '-f $(abspath $(ACTIVITY_COMPILE))' --trace-saif --trace-underscore \
		--Mdir $(ACTIVITY_DIR)/obj $(SCAN_DIR)/cells.v tb/cell_models.sv $(BENCH_MACROS) $(QUAD_CHECK_NETLIST) $(TOP_CHECK_NETLIST) \
		$(ACTIVITY_BENCH) tb/activity_window.sv > $(ACTIVITY_DIR)/build.log 2>&1 || { grep -m 10 "%Error" $(ACTIVITY_DIR)/build.log; exit 1; }

# the whole run must pass; the window runs from the first symbol to the end of the drain
$(ACTIVITY_SAIF): $(ACTIVITY_BINARY)
	rm -f $(ACTIVITY_DIR)/*.saif
	timeout $(CHECK_TIMEOUT) $< $(ACTIVITY_RUN) > $(ACTIVITY_DIR)/run.log 2>&1 || true
	@if [ "$$(grep -v '^- ' $(ACTIVITY_DIR)/run.log | tail -n 1)" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' $(ACTIVITY_DIR)/run.log; then \
		echo "activity: FAIL the workload run does not pass on the routed netlists ($(ACTIVITY_DIR)/run.log)"; \
		grep -v '^- ' $(ACTIVITY_DIR)/run.log | tail -n 3; exit 1; fi
	for edge in start end; do \
		timeout $(CHECK_TIMEOUT) $< $(ACTIVITY_RUN) +activity_stop=$$edge +activity_saif=$(ACTIVITY_DIR)/$$edge.saif \
			> $(ACTIVITY_DIR)/$$edge.log 2>&1 || true; \
		grep "^activity_window: stopped at the $$edge" $(ACTIVITY_DIR)/$$edge.log \
			|| { echo "activity: FAIL the run to the $$edge of the window did not stop there ($(ACTIVITY_DIR)/$$edge.log)"; exit 1; }; \
	done
	python3 scripts/activity_window.py $(ACTIVITY_DIR)/start.saif $(ACTIVITY_DIR)/end.saif --out $@.new
	mv $@.new $@

.PHONY: check-activity

check-activity: $(ACTIVITY_SAIF)
	@echo "activity: PASS $(ACTIVITY_RUN) on $(QUAD_CHECK_NETLIST) and $(TOP_CHECK_NETLIST): $$(grep -h -E '^(BENCH|FIGURE)' $(ACTIVITY_DIR)/run.log | tr '\n' ' ')"
	@grep -h "^activity_window:" $(ACTIVITY_DIR)/start.log $(ACTIVITY_DIR)/end.log

# one level at one run, a corner or the default activity: design, DEF, run, further variables
define ir-session
( $(call layout-session,ir/$1.$3,$1,$2,CHECK_OUT=$(IR_DIR) CHECK_CORNER=$(if $(filter default,$3),typ,$3) $4,ir_drop) ) || status=1
endef

ir_activity = $(if $(filter default,$1),,CHECK_ACTIVITY=$(ACTIVITY_SAIF) CHECK_SPEF=$(CHECK_LAYOUT)/$2/$3_$1.spef CHECK_SCOPES="$4")
ir_quad = CHECK_SDC=$(CHECK_CONSTRAINTS)/antenna_quad.func.sdc $(call ir_activity,$1,antenna_quad,$(QUAD_CHECK_STAGE),$(IR_COPIES))
ir_top = CHECK_SDC=$(CHECK_CONSTRAINTS)/riverbed_cpc.func.sdc CHECK_BLOCK_VIEWS=$(CHECK_QUAD_VIEWS) CHECK_BLOCK_POWER=$(IR_DIR)/antenna_quad.$1.power \
	$(call ir_activity,$1,riverbed_cpc,$(TOP_CHECK_STAGE),riverbed_tb/dut)

# the partition's session of a run comes first, since the top takes each copy's power from it
check-ir-drop: check-activity | $(CHECKS)
	rm -rf $(IR_DIR)
	mkdir -p $(IR_DIR)
	@status=0; \
	$(foreach run,default $(IR_CORNERS),$(call ir-session,antenna_quad,$(QUAD_CHECK_DEF),$(run),$(call ir_quad,$(run))); \
		$(call ir-session,riverbed_cpc,$(TOP_CHECK_DEF),$(run),$(call ir_top,$(run))); ) \
	python3 scripts/ir_sum.py $(IR_DIR)/*.drop $(IR_SHARES) --corners "$(IR_CORNERS)" || status=1; \
	exit $$status

# a drop over the limit, and activity that cannot be annotated: a dump of another bench top, and one
# that names only a few cells of the partition
check-ir-drop-bad: | $(CHECKS)
	python3 scripts/ir_sum.py tests/cases/ir_drop_high/*.drop $(IR_SHARES) --corners typ > $(CHECKS)/ir-bad.log 2>&1 || true
	@$(call expect-failure,$(CHECKS)/ir-bad.log,^ir_sum: FAIL both levels)
	rm -rf $(IR_DIR)-bad
	mkdir -p $(IR_DIR)-bad
	@( $(call layout-session,ir-bad/scope,antenna_quad,$(QUAD_CHECK_DEF),CHECK_OUT=$(IR_DIR)-bad CHECK_SDC=$(CHECK_CONSTRAINTS)/antenna_quad.func.sdc \
		CHECK_ACTIVITY=tests/cases/ir_activity_other_top.saif CHECK_SPEF=$(CHECK_LAYOUT)/antenna_quad/$(QUAD_CHECK_STAGE)_typ.spef \
		CHECK_SCOPES="$(IR_COPIES)",ir_drop) ) || true; \
	( $(call layout-session,ir-bad/sparse,antenna_quad,$(QUAD_CHECK_DEF),CHECK_OUT=$(IR_DIR)-bad CHECK_SDC=$(CHECK_CONSTRAINTS)/antenna_quad.func.sdc \
		CHECK_ACTIVITY=tests/cases/ir_activity_sparse.saif CHECK_SPEF=$(CHECK_LAYOUT)/antenna_quad/$(QUAD_CHECK_STAGE)_typ.spef \
		CHECK_SCOPES="$(IR_COPIES)",ir_drop) ) || true
	@$(call expect-failure,$(IR_DIR)-bad/scope.log,^ir_drop: FAIL antenna_quad typ: the activity cannot be read under)
	@$(call expect-failure,$(IR_DIR)-bad/sparse.log,^ir_drop: FAIL antenna_quad typ: riverbed_tb/dut/u_quad0 annotates)
