# release 1.5: the host-access mend as a functional ECO on release 1.4's routed top, which the
# power build makes from release 1.4's sources; the mended RTL is release 1.5's patched copy, whose
# folder the power build passes as ACCESS_SOURCE. The change stages are release 1.1's, with the
# slew and capacitance repair of their repair rounds kept to the change's nets.

ACCESS_REGISTERS := eco/host_access.registers
ACCESS_SOURCE ?= $(BUILD)/eco/power_src
ACCESS := $(LAYOUT)/riverbed_cpc_access
ACCESS_SYNTH := $(BUILD)/synth/riverbed_cpc_access
ACCESS_NETLIST := $(ACCESS_SYNTH)/riverbed_cpc.v
ACCESS_SDC := $(ACCESS_SOURCE)/constraints/riverbed_cpc.func.sdc
# listed by the shell, since the copy does not exist when make reads this file
ACCESS_RTL = $$(ls $(ACCESS_SOURCE)/rtl/*.sv | LC_ALL=C sort)
# the top's fill, whose parasitics the timing views are written from
ACCESS_VIEW_PARASITICS ?= $(LAYOUT)/riverbed_cpc_fill
ACCESS_ENV = LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) LAYOUT_RESULTS=$(abspath $(ACCESS)) LAYOUT_REPAIR_SCOPE=change \
	LAYOUT_NETLIST=$(abspath $(ACCESS_NETLIST)) LAYOUT_SDC=$(abspath $(ACCESS_SDC)) \
	LAYOUT_PARTITION_VIEWS=$(abspath $(QUAD)) LAYOUT_START=$(abspath $(TOP)/final.odb) \
	LAYOUT_CONES=$(abspath $(ACCESS)/cones.tcl)

ACCESS_FINAL_VIEWS := $(addprefix $(ACCESS)/,final.def final.v final.gds final.sdc final_slow.spef final_typ.spef final_fast.spef)
ACCESS_VIEWS := $(addprefix $(ACCESS)/,riverbed_cpc.lef riverbed_cpc_slow.lib riverbed_cpc_typ.lib riverbed_cpc_fast.lib)

.PHONY: access-synth access-layout access-views

access-synth: $(ACCESS_NETLIST)

access-layout: $(ACCESS)/final.odb

access-views: $(ACCESS_VIEWS)

# synthesis of the mended RTL with the released script and options
$(ACCESS_SYNTH)/inputs.sha: FORCE
	$(call refresh-stamp,$(ACCESS_RTL) $(ACCESS_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,blackbox=antenna_quad)

$(ACCESS_NETLIST): $(ACCESS_SYNTH)/inputs.sha
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl top=riverbed_cpc out=$(@D) sdc=$(ACCESS_SDC) threads=$(SYNTH_THREADS) blackbox=antenna_quad \
		$(ACCESS_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046" $(@D)/synth.log || true

# cones of the changed registers, against release 1.4's routed netlist
$(ACCESS)/cones.tcl: $(ACCESS_NETLIST) $(TOP)/final.v $(ACCESS_REGISTERS) scripts/eco_cones.py $(QUAD_VIEWS)
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --netlist $(ACCESS_NETLIST) --start $(TOP)/final.v \
		$(addprefix --liberty ,$(SLOW_LIBERTY) $(QUAD)/antenna_quad_slow.lib) --changed $(ACCESS_REGISTERS) \
		--prefix access --nearest-copy --out $@.new
	mv $@.new $@

# this file too, since it sets the stages' environment
ACCESS_SHARED = $(LAYOUT_COMMON) $(LAYOUT_HOOK_FILES) flow/riverbed_cpc/setup.tcl flow/riverbed_cpc/settings.tcl \
	$(ACCESS_SDC) $(QUAD_VIEWS) tools/layout_access.mk

$(ACCESS)/5_2_route.sha: $(ACCESS)/cones.tcl $(TOP)/final.odb FORCE
	$(call refresh-stamp,$(ACCESS)/cones.tcl $(TOP)/final.odb flow/riverbed_cpc/change.tcl $(ACCESS_SHARED),$(LAYOUT_THREADS))

$(ACCESS)/5_2_route.odb: $(ACCESS)/5_2_route.sha
	$(ACCESS_ENV) $(LAYPNR) -log $(ACCESS)/5_2_route.log flow/riverbed_cpc/change.tcl > /dev/null \
		|| { tail -20 $(ACCESS)/5_2_route.log; exit 1; }

$(eval $(call layout-stage,$(ACCESS),5_3_eco,5_2_route,flow/riverbed_cpc/change_repair.tcl,$(ACCESS_SHARED),$(ACCESS_ENV)))
$(eval $(call layout-stage,$(ACCESS),final,5_3_eco,flow/riverbed_cpc/finish.tcl,$(ACCESS_SHARED),$(ACCESS_ENV)))

$(ACCESS_FINAL_VIEWS): $(ACCESS)/final.odb

# each corner's timing view in a session of its own, from the filled parasitics
ACCESS_VIEW_SPEFS := $(addprefix $(ACCESS_VIEW_PARASITICS)/,final_slow.spef final_typ.spef final_fast.spef)

$(ACCESS)/views.sha: $(ACCESS)/final.odb $(ACCESS_VIEW_SPEFS) FORCE
	$(call refresh-stamp,$(ACCESS)/final.odb $(ACCESS_FINAL_VIEWS) $(ACCESS_VIEW_SPEFS) flow/riverbed_cpc/views.tcl $(ACCESS_SHARED),$(LAYOUT_THREADS))

$(ACCESS_VIEWS) &: $(ACCESS)/views.sha
	for corner in slow typ fast; do \
		$(ACCESS_ENV) LAYOUT_CORNER=$$corner LAYOUT_VIEW_PARASITICS=$(abspath $(ACCESS_VIEW_PARASITICS)) $(LAYPNR) \
			-log $(ACCESS)/views_$$corner.log flow/riverbed_cpc/views.tcl > /dev/null \
			|| { tail -20 $(ACCESS)/views_$$corner.log; exit 1; }; \
	done
