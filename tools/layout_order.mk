# release 1.6: the table-order mend as a functional ECO on release 1.5's routed top, with release
# 1.5's change stages; the mended RTL is release 1.6's patched copy, whose folder the power build
# passes as ORDER_SOURCE

ORDER_REGISTERS := eco/table_order.registers
ORDER_SOURCE ?= $(BUILD)/eco/order_src
ORDER := $(LAYOUT)/riverbed_cpc_order
ORDER_SYNTH := $(BUILD)/synth/riverbed_cpc_order
ORDER_NETLIST := $(ORDER_SYNTH)/riverbed_cpc.v
ORDER_SDC := $(ORDER_SOURCE)/constraints/riverbed_cpc.func.sdc
# listed by the shell, since the copy does not exist when make reads this file
ORDER_RTL = $$(ls $(ORDER_SOURCE)/rtl/*.sv | LC_ALL=C sort)
# the top's fill, whose parasitics the timing views are written from
ORDER_VIEW_PARASITICS ?= $(LAYOUT)/riverbed_cpc_fill
ORDER_ENV = LAYOUT_HOOKS=$(abspath $(LAYOUT_HOOKS)) LAYOUT_RESULTS=$(abspath $(ORDER)) LAYOUT_REPAIR_SCOPE=change \
	LAYOUT_NETLIST=$(abspath $(ORDER_NETLIST)) LAYOUT_SDC=$(abspath $(ORDER_SDC)) \
	LAYOUT_PARTITION_VIEWS=$(abspath $(QUAD)) LAYOUT_START=$(abspath $(ACCESS)/final.odb) \
	LAYOUT_CONES=$(abspath $(ORDER)/cones.tcl)

ORDER_FINAL_VIEWS := $(addprefix $(ORDER)/,final.def final.v final.gds final.sdc final_slow.spef final_typ.spef final_fast.spef)
ORDER_VIEWS := $(addprefix $(ORDER)/,riverbed_cpc.lef riverbed_cpc_slow.lib riverbed_cpc_typ.lib riverbed_cpc_fast.lib)

.PHONY: order-synth order-layout order-views

order-synth: $(ORDER_NETLIST)

order-layout: $(ORDER)/final.odb

order-views: $(ORDER_VIEWS)

# synthesis of the mended RTL with the released script and options
$(ORDER_SYNTH)/inputs.sha: FORCE
	$(call refresh-stamp,$(ORDER_RTL) $(ORDER_SDC) tools/synth.tcl /opt/signoff/sdc.tcl,blackbox=antenna_quad)

$(ORDER_NETLIST): $(ORDER_SYNTH)/inputs.sha
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl top=riverbed_cpc out=$(@D) sdc=$(ORDER_SDC) threads=$(SYNTH_THREADS) blackbox=antenna_quad \
		$(ORDER_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046" $(@D)/synth.log || true

# cones of the changed registers, against release 1.5's routed netlist
$(ORDER)/cones.tcl: $(ORDER_NETLIST) $(ACCESS)/final.v $(ORDER_REGISTERS) scripts/eco_cones.py $(QUAD_VIEWS)
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --netlist $(ORDER_NETLIST) --start $(ACCESS)/final.v \
		$(addprefix --liberty ,$(SLOW_LIBERTY) $(QUAD)/antenna_quad_slow.lib) --changed $(ORDER_REGISTERS) \
		--prefix order --nearest-copy --out $@.new
	mv $@.new $@

# this file too, since it sets the stages' environment
ORDER_SHARED = $(LAYOUT_COMMON) $(LAYOUT_HOOK_FILES) flow/riverbed_cpc/setup.tcl flow/riverbed_cpc/settings.tcl \
	$(ORDER_SDC) $(QUAD_VIEWS) tools/layout_order.mk

$(ORDER)/5_2_route.sha: $(ORDER)/cones.tcl $(ACCESS)/final.odb FORCE
	$(call refresh-stamp,$(ORDER)/cones.tcl $(ACCESS)/final.odb flow/riverbed_cpc/change.tcl $(ORDER_SHARED),$(LAYOUT_THREADS))

$(ORDER)/5_2_route.odb: $(ORDER)/5_2_route.sha
	$(ORDER_ENV) $(LAYPNR) -log $(ORDER)/5_2_route.log flow/riverbed_cpc/change.tcl > /dev/null \
		|| { tail -20 $(ORDER)/5_2_route.log; exit 1; }

$(eval $(call layout-stage,$(ORDER),5_3_eco,5_2_route,flow/riverbed_cpc/change_repair.tcl,$(ORDER_SHARED),$(ORDER_ENV)))
$(eval $(call layout-stage,$(ORDER),final,5_3_eco,flow/riverbed_cpc/finish.tcl,$(ORDER_SHARED),$(ORDER_ENV)))

$(ORDER_FINAL_VIEWS): $(ORDER)/final.odb

# each corner's timing view in a session of its own, from the filled parasitics
ORDER_VIEW_SPEFS := $(addprefix $(ORDER_VIEW_PARASITICS)/,final_slow.spef final_typ.spef final_fast.spef)

$(ORDER)/views.sha: $(ORDER)/final.odb $(ORDER_VIEW_SPEFS) FORCE
	$(call refresh-stamp,$(ORDER)/final.odb $(ORDER_FINAL_VIEWS) $(ORDER_VIEW_SPEFS) flow/riverbed_cpc/views.tcl $(ORDER_SHARED),$(LAYOUT_THREADS))

$(ORDER_VIEWS) &: $(ORDER)/views.sha
	for corner in slow typ fast; do \
		$(ORDER_ENV) LAYOUT_CORNER=$$corner LAYOUT_VIEW_PARASITICS=$(abspath $(ORDER_VIEW_PARASITICS)) $(LAYPNR) \
			-log $(ORDER)/views_$$corner.log flow/riverbed_cpc/views.tcl > /dev/null \
			|| { tail -20 $(ORDER)/views_$$corner.log; exit 1; }; \
	done
