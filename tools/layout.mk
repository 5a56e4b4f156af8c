LAYOUT_THREADS ?= 8
LAYOUT := $(BUILD)/layout
LAYPNR := laypnr -threads $(LAYOUT_THREADS) -exit
LAYOUT_COMMON := $(sort $(wildcard flow/common/*.tcl))

QUAD_NETLIST ?= $(BUILD)/synth/antenna_quad/antenna_quad.v
QUAD_SDC ?= constraints/antenna_quad.func.sdc
TOP_NETLIST ?= $(BUILD)/synth/riverbed_cpc/riverbed_cpc.v
TOP_SDC ?= constraints/riverbed_cpc.func.sdc

QUAD := $(LAYOUT)/antenna_quad
TOP := $(LAYOUT)/riverbed_cpc

# the stage that the final one starts from, the routed database or the power recovery after it, and
# the folder whose parasitics each level's timing views are written from, its own or its filled one's
QUAD_ROUTED_STAGE ?= 5_3_eco
TOP_ROUTED_STAGE ?= 5_3_eco
QUAD_VIEW_PARASITICS ?= $(QUAD)
# a DEF whose pins each level's floorplan keeps, where it replaces an earlier layout
QUAD_PINS_FROM ?=
TOP_PINS_FROM ?=
TOP_VIEW_PARASITICS ?= $(TOP)
LAYOUT_POWER := flow/common/power.tcl

# the stage that CI reaches is the placed netlist that the Makefile proves and judges
QUAD_PLACED_DEF := $(QUAD)/3_global.def
QUAD_PLACED_NETLIST := $(QUAD)/3_global.v

LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_HOOK_FILES := $(LAYOUT_HOOKS) tools/merge_cell_gds.py
QUAD_ENV = LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) LAYOUT_RESULTS=$(abspath $(QUAD)) LAYOUT_NETLIST=$(abspath $(QUAD_NETLIST)) LAYOUT_SDC=$(abspath $(QUAD_SDC)) \
	$(if $(QUAD_PINS_FROM),LAYOUT_PINS_FROM=$(abspath $(QUAD_PINS_FROM)))
TOP_ENV = LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) LAYOUT_RESULTS=$(abspath $(TOP)) LAYOUT_NETLIST=$(abspath $(TOP_NETLIST)) LAYOUT_SDC=$(abspath $(TOP_SDC)) \
	LAYOUT_PARTITION_VIEWS=$(abspath $(QUAD)) $(if $(TOP_PINS_FROM),LAYOUT_PINS_FROM=$(abspath $(TOP_PINS_FROM)))

.PHONY: place-ci place-quad views-quad place-top place layout-picture check-floorplan check-floorplan-top layout-final flat-timing

# hand-off files of each level
QUAD_FINAL_VIEWS := $(addprefix $(QUAD)/,final.def final.v final.gds final.sdc final_slow.spef final_typ.spef final_fast.spef)
QUAD_VIEWS := $(addprefix $(QUAD)/,antenna_quad.lef antenna_quad_slow.lib antenna_quad_typ.lib antenna_quad_fast.lib)
TOP_FINAL_VIEWS := $(addprefix $(TOP)/,final.def final.v final.gds final.sdc final_slow.spef final_typ.spef final_fast.spef)
TOP_VIEWS := $(addprefix $(TOP)/,riverbed_cpc.lef riverbed_cpc_slow.lib riverbed_cpc_typ.lib riverbed_cpc_fast.lib)

place-ci: $(QUAD)/3_global.odb

place-quad: $(QUAD)/3_place.odb

views-quad: $(QUAD_VIEWS)

place-top: $(TOP)/3_place.odb

place: place-quad place-top

layout-final: $(QUAD)/final.odb $(QUAD_VIEWS) $(TOP)/final.odb

# a stage of one session: folder, stage, stage before it, script, shared files, environment; it
# reruns when the database before it, its script or the shared files change in content
define layout-stage
$1/$2.sha: $1/$3.odb FORCE
	$$(call refresh-stamp,$1/$3.odb $4 $5,$$(LAYOUT_THREADS))

$1/$2.odb: $1/$2.sha
	$6 $$(LAYPNR) -log $1/$2.log $4 > /dev/null || { tail -20 $1/$2.log; exit 1; }
endef

# one session a stage, rerun when the hash of what it reads changes

QUAD_SHARED = $(LAYOUT_COMMON) $(LAYOUT_HOOK_FILES) flow/antenna_quad/setup.tcl flow/antenna_quad/settings.tcl $(QUAD_SDC)
QUAD_PLACE_SCRIPTS := $(addprefix flow/antenna_quad/,floorplan.tcl pdn.tcl place.tcl)

$(QUAD)/inputs.sha: $(QUAD_NETLIST) $(QUAD_PINS_FROM) FORCE
	$(call refresh-stamp,$(QUAD_NETLIST) $(QUAD_SHARED) $(QUAD_PLACE_SCRIPTS) $(QUAD_PINS_FROM),$(LAYOUT_THREADS))

$(QUAD)/1_floorplan.odb: $(QUAD)/inputs.sha
	$(QUAD_ENV) $(LAYPNR) -log $(QUAD)/1_floorplan.log flow/antenna_quad/floorplan.tcl > /dev/null \
		|| { tail -20 $(QUAD)/1_floorplan.log; exit 1; }

$(QUAD)/2_pdn.odb: $(QUAD)/1_floorplan.odb
	$(QUAD_ENV) $(LAYPNR) -log $(QUAD)/2_pdn.log flow/antenna_quad/pdn.tcl > /dev/null \
		|| { tail -20 $(QUAD)/2_pdn.log; exit 1; }

$(QUAD)/3_global.odb: $(QUAD)/2_pdn.odb
	$(QUAD_ENV) LAYOUT_STEP=global $(LAYPNR) -log $(QUAD)/3_global.log flow/antenna_quad/place.tcl > /dev/null \
		|| { tail -20 $(QUAD)/3_global.log; exit 1; }

$(QUAD)/3_global.def $(QUAD)/3_global.v: $(QUAD)/3_global.odb

$(QUAD)/3_place.odb: $(QUAD)/3_global.odb
	$(QUAD_ENV) LAYOUT_STEP=detail $(LAYPNR) -log $(QUAD)/3_place.log flow/antenna_quad/place.tcl > /dev/null \
		|| { tail -20 $(QUAD)/3_place.log; exit 1; }

$(eval $(call layout-stage,$(QUAD),4_cts,3_place,flow/antenna_quad/cts.tcl,$(QUAD_SHARED),$(QUAD_ENV)))
$(eval $(call layout-stage,$(QUAD),5_1_grt,4_cts,flow/antenna_quad/grt.tcl,$(QUAD_SHARED),$(QUAD_ENV)))
$(eval $(call layout-stage,$(QUAD),5_2_route,5_1_grt,flow/antenna_quad/route.tcl,$(QUAD_SHARED),$(QUAD_ENV)))
$(eval $(call layout-stage,$(QUAD),5_3_eco,5_2_route,flow/antenna_quad/eco.tcl,$(QUAD_SHARED),$(QUAD_ENV)))
$(eval $(call layout-stage,$(QUAD),5_4_power,5_3_eco,flow/antenna_quad/power.tcl,$(QUAD_SHARED) $(LAYOUT_POWER),$(QUAD_ENV)))
$(eval $(call layout-stage,$(QUAD),final,$(QUAD_ROUTED_STAGE),flow/antenna_quad/finish.tcl,$(QUAD_SHARED),$(QUAD_ENV) LAYOUT_ROUTED_STAGE=$(QUAD_ROUTED_STAGE)))

$(QUAD_FINAL_VIEWS): $(QUAD)/final.odb

# each corner's timing view in a session of its own, so that none takes another corner's delays
QUAD_VIEW_SPEFS := $(filter-out $(QUAD_FINAL_VIEWS),$(addprefix $(QUAD_VIEW_PARASITICS)/,final_slow.spef final_typ.spef final_fast.spef))

$(QUAD)/views.sha: $(QUAD)/final.odb $(QUAD_VIEW_SPEFS) FORCE
	$(call refresh-stamp,$(QUAD)/final.odb $(QUAD_FINAL_VIEWS) $(QUAD_VIEW_SPEFS) flow/antenna_quad/views.tcl $(QUAD_SHARED),$(LAYOUT_THREADS))

$(QUAD_VIEWS) &: $(QUAD)/views.sha
	for corner in slow typ fast; do \
		$(QUAD_ENV) LAYOUT_CORNER=$$corner LAYOUT_VIEW_PARASITICS=$(abspath $(QUAD_VIEW_PARASITICS)) $(LAYPNR) -log $(QUAD)/views_$$corner.log \
			flow/antenna_quad/views.tcl > /dev/null || { tail -20 $(QUAD)/views_$$corner.log; exit 1; }; \
	done

TOP_SHARED = $(LAYOUT_COMMON) $(LAYOUT_HOOK_FILES) flow/riverbed_cpc/setup.tcl flow/riverbed_cpc/settings.tcl $(TOP_SDC) $(QUAD_VIEWS)
TOP_PLACE_SCRIPTS := $(addprefix flow/riverbed_cpc/,floorplan.tcl pdn.tcl place.tcl)

$(TOP)/inputs.sha: $(TOP_NETLIST) $(QUAD_VIEWS) $(TOP_PINS_FROM) FORCE
	$(call refresh-stamp,$(TOP_NETLIST) $(TOP_SHARED) $(TOP_PLACE_SCRIPTS) $(TOP_PINS_FROM),$(LAYOUT_THREADS))

$(TOP)/1_floorplan.odb: $(TOP)/inputs.sha
	$(TOP_ENV) $(LAYPNR) -log $(TOP)/1_floorplan.log flow/riverbed_cpc/floorplan.tcl > /dev/null \
		|| { tail -20 $(TOP)/1_floorplan.log; exit 1; }

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb
	$(TOP_ENV) $(LAYPNR) -log $(TOP)/2_pdn.log flow/riverbed_cpc/pdn.tcl > /dev/null \
		|| { tail -20 $(TOP)/2_pdn.log; exit 1; }

$(TOP)/3_global.odb: $(TOP)/2_pdn.odb
	$(TOP_ENV) LAYOUT_STEP=global $(LAYPNR) -log $(TOP)/3_global.log flow/riverbed_cpc/place.tcl > /dev/null \
		|| { tail -20 $(TOP)/3_global.log; exit 1; }

$(TOP)/3_place.odb: $(TOP)/3_global.odb
	$(TOP_ENV) LAYOUT_STEP=detail $(LAYPNR) -log $(TOP)/3_place.log flow/riverbed_cpc/place.tcl > /dev/null \
		|| { tail -20 $(TOP)/3_place.log; exit 1; }

$(TOP)/3_place.def: $(TOP)/3_place.odb

$(eval $(call layout-stage,$(TOP),4_cts,3_place,flow/riverbed_cpc/cts.tcl,$(TOP_SHARED),$(TOP_ENV)))
$(eval $(call layout-stage,$(TOP),5_1_grt,4_cts,flow/riverbed_cpc/grt.tcl,$(TOP_SHARED),$(TOP_ENV)))
$(eval $(call layout-stage,$(TOP),5_2_route,5_1_grt,flow/riverbed_cpc/route.tcl,$(TOP_SHARED),$(TOP_ENV)))
$(eval $(call layout-stage,$(TOP),5_3_eco,5_2_route,flow/riverbed_cpc/eco.tcl,$(TOP_SHARED),$(TOP_ENV)))
$(eval $(call layout-stage,$(TOP),5_4_power,5_3_eco,flow/riverbed_cpc/power.tcl,$(TOP_SHARED) $(LAYOUT_POWER),$(TOP_ENV)))
$(eval $(call layout-stage,$(TOP),final,$(TOP_ROUTED_STAGE),flow/riverbed_cpc/finish.tcl,$(TOP_SHARED),$(TOP_ENV) LAYOUT_ROUTED_STAGE=$(TOP_ROUTED_STAGE)))

$(TOP_FINAL_VIEWS): $(TOP)/final.odb

TOP_VIEW_SPEFS := $(filter-out $(TOP_FINAL_VIEWS),$(addprefix $(TOP_VIEW_PARASITICS)/,final_slow.spef final_typ.spef final_fast.spef))

$(TOP)/views.sha: $(TOP)/final.odb $(TOP_VIEW_SPEFS) FORCE
	$(call refresh-stamp,$(TOP)/final.odb $(TOP_FINAL_VIEWS) $(TOP_VIEW_SPEFS) flow/riverbed_cpc/views.tcl $(TOP_SHARED),$(LAYOUT_THREADS))

$(TOP_VIEWS) &: $(TOP)/views.sha
	for corner in slow typ fast; do \
		$(TOP_ENV) LAYOUT_CORNER=$$corner LAYOUT_VIEW_PARASITICS=$(abspath $(TOP_VIEW_PARASITICS)) $(LAYPNR) -log $(TOP)/views_$$corner.log \
			flow/riverbed_cpc/views.tcl > /dev/null || { tail -20 $(TOP)/views_$$corner.log; exit 1; }; \
	done

# hand-over checks of the assembled GDS and the top's abstract, and the top's SDC as the chip reads it;
# the top handed over is release 1.2's, the routed top with the functional change and the reset fix
HANDOFF_TOP ?= $(LAYOUT)/riverbed_cpc_fix
HANDOFF_CONSTRAINTS ?= $(BUILD)/eco/fix_src/constraints

HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SESSION := openroad -no_init -no_splash -threads 4 -exit
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
kit_gds = $(firstword $(wildcard $(LAYOUT_PLATFORM)/gds/$2.gds) $(LAYOUT_KIT)/$1/gds/$2.gds)
KIT_GDS := $(call kit_gds,sg13g2_stdcell,sg13g2_stdcell) $(foreach sram,RM_IHPSG13_1P_512x32_c2_bm_bist \
	RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(call kit_gds,sg13g2_sram,$(sram)))
TOP_ABSTRACT_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

TOP_HANDOFF := $(addprefix $(HANDOFF_TOP)/,gds_readback.rpt lef_check.rpt riverbed_cpc.func.sdc riverbed_cpc.shift.sdc sdc_readback.rpt)
QUAD_HANDOFF := $(QUAD)/gds_readback.rpt

.PHONY: handoff-checks handoff-checks-bad handoff-sdc

views: $(QUAD_HANDOFF) $(TOP_HANDOFF)

handoff-checks: $(QUAD_HANDOFF) $(TOP_HANDOFF)

handoff-sdc: $(HANDOFF_TOP)/riverbed_cpc.func.sdc $(HANDOFF_TOP)/riverbed_cpc.shift.sdc $(HANDOFF_TOP)/sdc_readback.rpt

$(QUAD)/gds_readback.rpt: $(QUAD)/final.gds $(QUAD)/final.def scripts/gds_readback.py
	$(HANDOFF_PYTHON) scripts/gds_readback.py $< --def $(QUAD)/final.def --top antenna_quad \
		--count 'RM_IHPSG13_1P_*_bist=3' --reference $(KIT_GDS) --report $@

$(HANDOFF_TOP)/gds_readback.rpt: $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.def $(QUAD)/final.gds scripts/gds_readback.py
	$(HANDOFF_PYTHON) scripts/gds_readback.py $< --def $(HANDOFF_TOP)/final.def --top riverbed_cpc \
		--count antenna_quad=4 --count 'RM_IHPSG13_1P_*_bist=14' --reference $(KIT_GDS) $(QUAD)/final.gds --report $@

$(HANDOFF_TOP)/lef_check.rpt: $(HANDOFF_TOP)/riverbed_cpc.lef $(HANDOFF_TOP)/final.def scripts/lef_check.py
	$(HANDOFF_PYTHON) scripts/lef_check.py $< --def $(HANDOFF_TOP)/final.def --macro riverbed_cpc \
		--supply-layer TopMetal2 --obstruct $(TOP_ABSTRACT_LAYERS) --report $@

# openroad rather than laypnr, because the clock arrival helper of the source SDC takes another
# branch in laypnr and sign-off resolves it in openroad
TOP_SPEFS := $(addprefix $(HANDOFF_TOP)/,final_slow.spef final_typ.spef final_fast.spef)

$(HANDOFF_TOP)/riverbed_cpc.%.sdc: $(HANDOFF_CONSTRAINTS)/riverbed_cpc.%.sdc $(HANDOFF_TOP)/final.v $(TOP_SPEFS) $(QUAD_VIEWS) scripts/handoff_sdc.tcl
	HANDOFF_DESIGN=riverbed_cpc HANDOFF_PARTITION_VIEWS=$(abspath $(QUAD)) HANDOFF_NETLIST=$(abspath $(HANDOFF_TOP)/final.v) \
		HANDOFF_SPEF_STEM=$(abspath $(HANDOFF_TOP)/final) HANDOFF_SDC_SOURCE=$(abspath $<) HANDOFF_SDC_OUT=$(abspath $@) \
		$(HANDOFF_SESSION) scripts/handoff_sdc.tcl > $(HANDOFF_TOP)/handoff_$*.log 2>&1 || { tail -20 $(HANDOFF_TOP)/handoff_$*.log; exit 1; }
	grep "^handoff_sdc:" $(HANDOFF_TOP)/handoff_$*.log

# each hand-over SDC read once on the routed netlist, in a session that never loads the helper
define sdc-readback
	READBACK_DESIGN=riverbed_cpc READBACK_PARTITION_VIEWS=$(abspath $(QUAD)) READBACK_NETLIST=$(abspath $(HANDOFF_TOP)/final.v) \
		READBACK_SPEF=$(abspath $(HANDOFF_TOP)/final_slow.spef) READBACK_SDC=$(abspath $1) \
		$(HANDOFF_SESSION) scripts/sdc_readback.tcl > $2 2>&1 || true
endef

$(HANDOFF_TOP)/sdc_readback.rpt: $(HANDOFF_TOP)/riverbed_cpc.func.sdc $(HANDOFF_TOP)/riverbed_cpc.shift.sdc scripts/sdc_readback.tcl
	$(call sdc-readback,$(HANDOFF_TOP)/riverbed_cpc.func.sdc,$(HANDOFF_TOP)/sdc_readback_func.log)
	$(call sdc-readback,$(HANDOFF_TOP)/riverbed_cpc.shift.sdc,$(HANDOFF_TOP)/sdc_readback_shift.log)
	grep -h "^sdc_readback:" $(HANDOFF_TOP)/sdc_readback_func.log $(HANDOFF_TOP)/sdc_readback_shift.log | tee $@.new
	test $$(grep -c "^sdc_readback: PASS" $@.new) -eq 2
	mv $@.new $@

# each check on a broken input from tests/cases, which it must refuse
HANDOFF_BAD := $(LAYOUT)/handoff_bad

handoff-checks-bad: $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final_slow.spef $(QUAD_VIEWS)
	mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_PYTHON) scripts/gds_readback.py $(HANDOFF_TOP)/final.gds --def tests/cases/gds_wrong_die.def --top riverbed_cpc \
		--count antenna_quad=4 > $(HANDOFF_BAD)/gds_readback.log 2>&1 || true
	@$(call expect-failure,$(HANDOFF_BAD)/gds_readback.log,^gds_readback: FAIL)
	$(HANDOFF_PYTHON) scripts/lef_check.py tests/cases/lef_bad_abstract.lef --def $(HANDOFF_TOP)/final.def --macro riverbed_cpc \
		--supply-layer TopMetal2 --obstruct $(TOP_ABSTRACT_LAYERS) > $(HANDOFF_BAD)/lef_check.log 2>&1 || true
	@$(call expect-failure,$(HANDOFF_BAD)/lef_check.log,^lef_check: FAIL)
	$(call sdc-readback,tests/cases/sdc_unresolved.sdc,$(HANDOFF_BAD)/sdc_readback.log)
	@$(call expect-failure,$(HANDOFF_BAD)/sdc_readback.log,^sdc_readback: FAIL)

# clock arrival and timing of both levels read flat, from the routed netlists and their parasitics
flat-timing: $(TOP)/final.odb $(QUAD)/final.odb
	$(TOP_ENV) $(LAYPNR) -log $(TOP)/flat.log flow/riverbed_cpc/flat.tcl > /dev/null \
		|| { tail -20 $(TOP)/flat.log; exit 1; }
	grep -E "^flat:|^wns|^worst" $(TOP)/flat.log

# pictures of the routed top and partition from their GDS, with the partitions and SRAMs outlined and
# the ports enlarged; TopMetal2 is left out and TopMetal1 drawn faintly, since the grid hides the rest
layout-picture: doc/riverbed_cpc_routed.png doc/antenna_quad_routed.png

doc/riverbed_cpc_routed.png: $(HANDOFF_TOP)/final.gds scripts/layout_picture.py
	$(HANDOFF_PYTHON) scripts/layout_picture.py $< --top riverbed_cpc --png $@ --width 1200 --blocks antenna_quad 'RM_*_bist'

doc/antenna_quad_routed.png: $(QUAD)/final.gds scripts/layout_picture.py
	$(HANDOFF_PYTHON) scripts/layout_picture.py $< --top antenna_quad --png $@ --width 900 --blocks 'RM_*_bist'

# the placed partition against its floorplan, and a broken one that must be refused
check-floorplan: $(QUAD)/3_global.def
	CHECK_DESIGN=antenna_quad CHECK_DEF=$(abspath $<) openroad -no_init -exit scripts/check_floorplan.tcl
	@if CHECK_DESIGN=antenna_quad CHECK_DEF=$(abspath tests/cases/antenna_quad_bad_floorplan.def) \
		openroad -no_init -exit scripts/check_floorplan.tcl > $(QUAD)/check_bad.log 2>&1; then \
		echo "check-floorplan: the broken floorplan in tests/cases passed" >&2; exit 1; \
	else \
		tail -1 $(QUAD)/check_bad.log; \
	fi

check-floorplan-top: $(TOP)/3_place.def
	CHECK_DESIGN=riverbed_cpc CHECK_LEFS=$(abspath $(QUAD)/antenna_quad.lef) CHECK_DEF=$(abspath $<) \
		openroad -no_init -exit scripts/check_floorplan.tcl
