KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORIES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach memory,$(MEMORIES),$(KIT_REF)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 1800
EQUIVALENCE_SYNTH := $(BUILD)/eqcheck/antenna_quad/synth.pass
EQUIVALENCE_PLACED := $(BUILD)/eqcheck/antenna_quad/placed.pass

.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool >/dev/null || { echo "$$tool is not on PATH" >&2; exit 1; }; \
	done
	@gatesyn --version | head -1
	@eqcheck --version | head -1

# synthesis of one level: name, constraints, further options
define synthesis
$(BUILD)/synth/$1/inputs.sha: FORCE
	$$(call refresh-stamp,$$(RTL_FILES) $2 tools/synth.tcl /opt/signoff/sdc.tcl,$3)

$(BUILD)/synth/$1/$1.v: $(BUILD)/synth/$1/inputs.sha
	rm -rf $$(@D)/stages
	gatesyn tools/synth.tcl top=$1 out=$$(@D) sdc=$2 threads=$(SYNTH_THREADS) $3 $$(RTL_FILES) \
		> $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046" $$(@D)/synth.log || true

$(BUILD)/synth/$1/hierarchy/inputs.sha: FORCE
	$$(call refresh-stamp,$$(RTL_FILES) $2 tools/synth.tcl /opt/signoff/sdc.tcl,$3)

$(BUILD)/synth/$1/hierarchy/$1.v: $(BUILD)/synth/$1/hierarchy/inputs.sha
	rm -rf $$(@D)/stages
	gatesyn tools/synth.tcl top=$1 out=$$(@D) sdc=$2 threads=$(SYNTH_THREADS) hierarchy=1 $3 $$(RTL_FILES) \
		> $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
endef

$(eval $(call synthesis,antenna_quad,$(QUAD_SDC),$(if $(DEROTATOR_STAGES),parameter=DEROTATOR_STAGES=$(DEROTATOR_STAGES))))
$(eval $(call synthesis,riverbed_cpc,$(TOP_SDC),blackbox=antenna_quad))

# equivalence of the partition with its RTL
$(BUILD)/eqcheck/antenna_quad/inputs.sha: FORCE
	$(call refresh-stamp,$(RTL_FILES),$(DEROTATOR_STAGES))

$(BUILD)/eqcheck/antenna_quad/reference.v: $(BUILD)/eqcheck/antenna_quad/inputs.sha
	gatesyn ref --top antenna_quad $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
		$(if $(DEROTATOR_STAGES),-G DEROTATOR_STAGES=$(DEROTATOR_STAGES)) \
		--findings $@.found -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

# proof of one netlist in its own job folder, which must be a real path; test_mode is held low with
# scan_en because every register clear is a gate-built mux on test_mode, which the control rule
# would flag although the pin is static in operation
define prove-partition
	mkdir -p $(BUILD)/eqcheck/antenna_quad
	python3 tools/eqcheck_job.py --folder "$$(cd $(BUILD) && pwd -P)/eqcheck/antenna_quad/$1" --top antenna_quad \
		--reference $(BUILD)/eqcheck/antenna_quad/reference.v --netlist $2 --stages $(BUILD)/synth/antenna_quad/stages \
		$(addprefix --liberty ,$(SLOW_LIBERTY)) --clock clk --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
		--wall $(EQCHECK_WALL) --threads $(EQCHECK_THREADS)
	cd "$$(cd $(BUILD) && pwd -P)/eqcheck/antenna_quad/$1" && { eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" run.log | tail -1; exit $$status; }
endef

$(BUILD)/eqcheck/antenna_quad/synth.pass: $(BUILD)/synth/antenna_quad/antenna_quad.v $(BUILD)/eqcheck/antenna_quad/reference.v tools/eqcheck_job.py
	$(call prove-partition,synth,$<)
	touch $@

$(BUILD)/eqcheck/antenna_quad/placed.pass: $(QUAD_PLACED_NETLIST) $(BUILD)/synth/antenna_quad/antenna_quad.v $(BUILD)/eqcheck/antenna_quad/reference.v tools/eqcheck_job.py
	$(call prove-partition,placed,$<)
	touch $@

# release 1.4's gated netlists against release 1.3's RTL, with each clock gate of a netlist taken as
# a load enable: the partition against its reference above (its RTL is unchanged since release 1.0),
# the top against release 1.3's copy with the partition as a black box
POWER_SYNTH := $(BUILD)/power/synth
POWER_EQCHECK := $(BUILD)/eqcheck/power
POWER_TOP_RTL = $$(ls $(BUILD)/eco/cases_src/rtl/*.sv | LC_ALL=C sort)
EQUIVALENCE_POWER := $(POWER_EQCHECK)/antenna_quad.pass $(POWER_EQCHECK)/riverbed_cpc.pass

# proof of a gated netlist: level, reference, netlist, clocks, further arguments
define prove-gated
	mkdir -p $(POWER_EQCHECK)
	python3 tools/eqcheck_job.py --folder "$$(cd $(BUILD) && pwd -P)/eqcheck/power/$1" --top $1 \
		--reference $2 --netlist $3 --stages $(POWER_SYNTH)/$1/stages $(addprefix --liberty ,$(SLOW_LIBERTY)) \
		$(addprefix --clock ,$4) --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
		--clock-gates-as-enables --wall $(EQCHECK_WALL) --threads $(EQCHECK_THREADS) $5
	cd "$$(cd $(BUILD) && pwd -P)/eqcheck/power/$1" && { eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" run.log | tail -1; exit $$status; }
endef

$(POWER_EQCHECK)/riverbed_cpc.reference.v: $(BUILD)/eco/cases_src/applied
	mkdir -p $(@D)
	gatesyn ref --top riverbed_cpc $(addprefix --lib ,$(SLOW_LIBERTY)) --blackbox antenna_quad --remove-port scan_out \
		--findings $@.found -o $@ $(POWER_TOP_RTL) > $(@D)/riverbed_cpc.reference.log 2>&1 || { tail -20 $(@D)/riverbed_cpc.reference.log; exit 1; }

$(POWER_EQCHECK)/antenna_quad.pass: $(POWER_SYNTH)/antenna_quad/antenna_quad.v $(BUILD)/eqcheck/antenna_quad/reference.v tools/eqcheck_job.py
	$(call prove-gated,antenna_quad,$(BUILD)/eqcheck/antenna_quad/reference.v,$<,clk)
	touch $@

$(POWER_EQCHECK)/riverbed_cpc.pass: $(POWER_SYNTH)/riverbed_cpc/riverbed_cpc.v $(POWER_EQCHECK)/riverbed_cpc.reference.v tools/eqcheck_job.py
	$(call prove-gated,riverbed_cpc,$(POWER_EQCHECK)/riverbed_cpc.reference.v,$<,clk hclk)
	touch $@
