# release 1.1: the functional change as an ECO on release 1.0's routed top; the change's RTL,
# constraints, model and testbench are a patch applied to a copy of those folders

CHANGE_PATCH := eco/queue_level.patch
CHANGE_REGISTERS := eco/queue_level.registers
CHANGE_SOURCE := $(BUILD)/eco/src
CHANGE_FOLDERS := rtl constraints model tb
CHANGE := $(LAYOUT)/riverbed_cpc_eco
CHANGE_SYNTH := $(BUILD)/synth/riverbed_cpc_eco
CHANGE_NETLIST := $(CHANGE_SYNTH)/riverbed_cpc.v
CHANGE_SDC := $(CHANGE_SOURCE)/constraints/riverbed_cpc.func.sdc
# listed by the shell, since the copy does not exist when make reads this file
CHANGE_RTL = $$(ls $(CHANGE_SOURCE)/rtl/*.sv | LC_ALL=C sort)
CHANGE_ENV = LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) LAYOUT_RESULTS=$(abspath $(CHANGE)) \
	LAYOUT_NETLIST=$(abspath $(CHANGE_NETLIST)) LAYOUT_SDC=$(abspath $(CHANGE_SDC)) \
	LAYOUT_PARTITION_VIEWS=$(abspath $(QUAD)) LAYOUT_START=$(abspath $(TOP)/final.odb) \
	LAYOUT_CONES=$(abspath $(CHANGE)/cones.tcl)
CHANGE_LIBERTY = $(SLOW_LIBERTY) $(QUAD)/antenna_quad_slow.lib

CHANGE_FINAL_VIEWS := $(addprefix $(CHANGE)/,final.def final.v final.gds final.sdc final_slow.spef final_typ.spef final_fast.spef)
CHANGE_VIEWS := $(addprefix $(CHANGE)/,riverbed_cpc.lef riverbed_cpc_slow.lib riverbed_cpc_typ.lib riverbed_cpc_fast.lib)

.PHONY: change-source change-synth change-layout change-views

change-source: $(CHANGE_SOURCE)/applied

change-synth: $(CHANGE_NETLIST)

change-layout: $(CHANGE)/final.odb

change-views: $(CHANGE_VIEWS)

# the copy is made again whenever a released file or the patch changes in content
$(BUILD)/eco/inputs.sha: FORCE
	$(call refresh-stamp,$(sort $(wildcard $(addsuffix /*,$(CHANGE_FOLDERS)))) $(CHANGE_PATCH),)

# the constraints come with the copy; make must not take them for intermediate files and delete them
.NOTINTERMEDIATE: $(CHANGE_SOURCE)/constraints/%.sdc
$(CHANGE_SOURCE)/constraints/%.sdc: $(CHANGE_SOURCE)/applied ;

$(CHANGE_SOURCE)/applied: $(BUILD)/eco/inputs.sha
	rm -rf $(CHANGE_SOURCE)
	mkdir -p $(CHANGE_SOURCE)
	cp -r $(CHANGE_FOLDERS) $(CHANGE_SOURCE)/
	patch -p1 -s -d $(CHANGE_SOURCE) < $(CHANGE_PATCH)
	touch $@

# synthesis of the changed RTL with the released script and options
$(CHANGE_SYNTH)/inputs.sha: $(CHANGE_SOURCE)/applied FORCE
	$(call refresh-stamp,$(CHANGE_RTL) $(CHANGE_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,blackbox=antenna_quad)

$(CHANGE_NETLIST): $(CHANGE_SYNTH)/inputs.sha
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl top=riverbed_cpc out=$(@D) sdc=$(CHANGE_SDC) threads=$(SYNTH_THREADS) blackbox=antenna_quad \
		$(CHANGE_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046" $(@D)/synth.log || true

# cones of the changed registers, against the released top's routed netlist
$(CHANGE)/cones.tcl: $(CHANGE_NETLIST) $(TOP)/final.v $(CHANGE_REGISTERS) scripts/eco_cones.py $(QUAD_VIEWS)
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --netlist $(CHANGE_NETLIST) --start $(TOP)/final.v \
		$(addprefix --liberty ,$(CHANGE_LIBERTY)) --changed $(CHANGE_REGISTERS) --out $@.new
	mv $@.new $@

CHANGE_SHARED = $(LAYOUT_COMMON) $(LAYOUT_HOOK_FILES) flow/riverbed_cpc/setup.tcl flow/riverbed_cpc/settings.tcl \
	$(CHANGE_SDC) $(QUAD_VIEWS)

$(CHANGE)/5_2_route.sha: $(CHANGE)/cones.tcl $(TOP)/final.odb FORCE
	$(call refresh-stamp,$(CHANGE)/cones.tcl $(TOP)/final.odb flow/riverbed_cpc/change.tcl $(CHANGE_SHARED),$(LAYOUT_THREADS))

$(CHANGE)/5_2_route.odb: $(CHANGE)/5_2_route.sha
	$(CHANGE_ENV) $(LAYPNR) -log $(CHANGE)/5_2_route.log flow/riverbed_cpc/change.tcl > /dev/null \
		|| { tail -20 $(CHANGE)/5_2_route.log; exit 1; }

$(eval $(call layout-stage,$(CHANGE),5_3_eco,5_2_route,flow/riverbed_cpc/change_repair.tcl,$(CHANGE_SHARED),$(CHANGE_ENV)))
$(eval $(call layout-stage,$(CHANGE),final,5_3_eco,flow/riverbed_cpc/finish.tcl,$(CHANGE_SHARED),$(CHANGE_ENV)))

$(CHANGE_FINAL_VIEWS): $(CHANGE)/final.odb

$(CHANGE)/views.sha: $(CHANGE)/final.odb FORCE
	$(call refresh-stamp,$(CHANGE)/final.odb $(CHANGE_FINAL_VIEWS) flow/riverbed_cpc/views.tcl $(CHANGE_SHARED),$(LAYOUT_THREADS))

$(CHANGE_VIEWS) &: $(CHANGE)/views.sha
	for corner in slow typ fast; do \
		$(CHANGE_ENV) LAYOUT_CORNER=$$corner $(LAYPNR) -log $(CHANGE)/views_$$corner.log \
			flow/riverbed_cpc/views.tcl > /dev/null || { tail -20 $(CHANGE)/views_$$corner.log; exit 1; }; \
	done
