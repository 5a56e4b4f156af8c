# release 1.2: the fix of a posted write lost across a core reset, as a second ECO on release 1.1's
# routed top; its RTL and testbench are a second patch, applied to a copy of release 1.1's sources

WINDOW_PATCH := eco/reset_window.patch
WINDOW_SOURCE := $(BUILD)/eco/window_src
FIX_PATCH := eco/reset_hold.patch
FIX_REGISTERS := eco/reset_hold.registers
FIX_SOURCE := $(BUILD)/eco/fix_src
FIX := $(LAYOUT)/riverbed_cpc_fix
FIX_SYNTH := $(BUILD)/synth/riverbed_cpc_fix
FIX_NETLIST := $(FIX_SYNTH)/riverbed_cpc.v
FIX_SDC := $(FIX_SOURCE)/constraints/riverbed_cpc.func.sdc
FIX_RTL = $$(ls $(FIX_SOURCE)/rtl/*.sv | LC_ALL=C sort)
FIX_ENV = LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) LAYOUT_RESULTS=$(abspath $(FIX)) \
	LAYOUT_NETLIST=$(abspath $(FIX_NETLIST)) LAYOUT_SDC=$(abspath $(FIX_SDC)) \
	LAYOUT_PARTITION_VIEWS=$(abspath $(QUAD)) LAYOUT_START=$(abspath $(CHANGE)/final.odb) \
	LAYOUT_CONES=$(abspath $(FIX)/cones.tcl)

FIX_FINAL_VIEWS := $(addprefix $(FIX)/,final.def final.v final.gds final.sdc final_slow.spef final_typ.spef final_fast.spef)
FIX_VIEWS := $(addprefix $(FIX)/,riverbed_cpc.lef riverbed_cpc_slow.lib riverbed_cpc_typ.lib riverbed_cpc_fast.lib)

.PHONY: window-source fix-source fix-synth fix-layout fix-views

window-source: $(WINDOW_SOURCE)/applied

fix-source: $(FIX_SOURCE)/applied

fix-synth: $(FIX_NETLIST)

fix-layout: $(FIX)/final.odb

fix-views: $(FIX_VIEWS)

# release 1.1's copy with the reset_window run added, and with the fix on top of that; each is made
# again when what it is made from changes in content
$(BUILD)/eco/window_inputs.sha: $(CHANGE_SOURCE)/applied FORCE
	$(call refresh-stamp,$$(find $(CHANGE_SOURCE) -type f -not -name applied | LC_ALL=C sort) $(WINDOW_PATCH),)

$(WINDOW_SOURCE)/applied: $(BUILD)/eco/window_inputs.sha
	rm -rf $(WINDOW_SOURCE)
	mkdir -p $(WINDOW_SOURCE)
	cp -r $(addprefix $(CHANGE_SOURCE)/,$(CHANGE_FOLDERS)) $(WINDOW_SOURCE)/
	patch -p1 -s -d $(WINDOW_SOURCE) < $(WINDOW_PATCH)
	touch $@

$(BUILD)/eco/fix_inputs.sha: $(WINDOW_SOURCE)/applied FORCE
	$(call refresh-stamp,$$(find $(WINDOW_SOURCE) -type f -not -name applied | LC_ALL=C sort) $(FIX_PATCH),)

# the constraints come with the copy; make must not take them for intermediate files and delete them
.NOTINTERMEDIATE: $(FIX_SOURCE)/constraints/%.sdc
$(FIX_SOURCE)/constraints/%.sdc: $(FIX_SOURCE)/applied ;

$(FIX_SOURCE)/applied: $(BUILD)/eco/fix_inputs.sha
	rm -rf $(FIX_SOURCE)
	mkdir -p $(FIX_SOURCE)
	cp -r $(addprefix $(WINDOW_SOURCE)/,$(CHANGE_FOLDERS)) $(FIX_SOURCE)/
	patch -p1 -s -d $(FIX_SOURCE) < $(FIX_PATCH)
	touch $@

# synthesis of the fixed RTL with the released script and options
$(FIX_SYNTH)/inputs.sha: $(FIX_SOURCE)/applied FORCE
	$(call refresh-stamp,$(FIX_RTL) $(FIX_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,blackbox=antenna_quad)

$(FIX_NETLIST): $(FIX_SYNTH)/inputs.sha
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl top=riverbed_cpc out=$(@D) sdc=$(FIX_SDC) threads=$(SYNTH_THREADS) blackbox=antenna_quad \
		$(FIX_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046" $(@D)/synth.log || true

# cones of the changed registers, against release 1.1's routed netlist
$(FIX)/cones.tcl: $(FIX_NETLIST) $(CHANGE)/final.v $(FIX_REGISTERS) scripts/eco_cones.py $(QUAD_VIEWS)
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --netlist $(FIX_NETLIST) --start $(CHANGE)/final.v \
		$(addprefix --liberty ,$(CHANGE_LIBERTY)) --changed $(FIX_REGISTERS) --prefix fix --out $@.new
	mv $@.new $@

FIX_SHARED = $(LAYOUT_COMMON) $(LAYOUT_HOOK_FILES) flow/riverbed_cpc/setup.tcl flow/riverbed_cpc/settings.tcl \
	$(FIX_SDC) $(QUAD_VIEWS)

$(FIX)/5_2_route.sha: $(FIX)/cones.tcl $(CHANGE)/final.odb FORCE
	$(call refresh-stamp,$(FIX)/cones.tcl $(CHANGE)/final.odb flow/riverbed_cpc/change.tcl $(FIX_SHARED),$(LAYOUT_THREADS))

$(FIX)/5_2_route.odb: $(FIX)/5_2_route.sha
	$(FIX_ENV) $(LAYPNR) -log $(FIX)/5_2_route.log flow/riverbed_cpc/change.tcl > /dev/null \
		|| { tail -20 $(FIX)/5_2_route.log; exit 1; }

$(eval $(call layout-stage,$(FIX),5_3_eco,5_2_route,flow/riverbed_cpc/change_repair.tcl,$(FIX_SHARED),$(FIX_ENV)))
$(eval $(call layout-stage,$(FIX),final,5_3_eco,flow/riverbed_cpc/finish.tcl,$(FIX_SHARED),$(FIX_ENV)))

$(FIX_FINAL_VIEWS): $(FIX)/final.odb

$(FIX)/views.sha: $(FIX)/final.odb FORCE
	$(call refresh-stamp,$(FIX)/final.odb $(FIX_FINAL_VIEWS) flow/riverbed_cpc/views.tcl $(FIX_SHARED),$(LAYOUT_THREADS))

$(FIX_VIEWS) &: $(FIX)/views.sha
	for corner in slow typ fast; do \
		$(FIX_ENV) LAYOUT_CORNER=$$corner $(LAYPNR) -log $(FIX)/views_$$corner.log \
			flow/riverbed_cpc/views.tcl > /dev/null || { tail -20 $(FIX)/views_$$corner.log; exit 1; }; \
	done

# release 1.3's bench cases of the reset table, a third patch applied to a copy of the fixed sources; the RTL is
# release 1.2's
CASES_PATCH := eco/reset_cases.patch
CASES_SOURCE := $(BUILD)/eco/cases_src

.PHONY: cases-source

cases-source: $(CASES_SOURCE)/applied

# the bench's design file that a bench run writes into the copy is not one of its sources
$(BUILD)/eco/cases_inputs.sha: $(FIX_SOURCE)/applied FORCE
	$(call refresh-stamp,$$(find $(FIX_SOURCE) -type f -not -name applied -not -name bench.json | LC_ALL=C sort) $(CASES_PATCH),)

$(CASES_SOURCE)/applied: $(BUILD)/eco/cases_inputs.sha
	rm -rf $(CASES_SOURCE)
	mkdir -p $(CASES_SOURCE)
	cp -r $(addprefix $(FIX_SOURCE)/,$(CHANGE_FOLDERS)) $(CASES_SOURCE)/
	patch -p1 -s -d $(CASES_SOURCE) < $(CASES_PATCH)
	touch $@
