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

# the stage that CI reaches is the placed netlist that the Makefile proves and judges
QUAD_PLACED_DEF := $(QUAD)/3_global.def
QUAD_PLACED_NETLIST := $(QUAD)/3_global.v

QUAD_ENV = LAYOUT_RESULTS=$(abspath $(QUAD)) LAYOUT_NETLIST=$(abspath $(QUAD_NETLIST)) LAYOUT_SDC=$(abspath $(QUAD_SDC))
TOP_ENV = LAYOUT_RESULTS=$(abspath $(TOP)) LAYOUT_NETLIST=$(abspath $(TOP_NETLIST)) LAYOUT_SDC=$(abspath $(TOP_SDC)) \
	LAYOUT_PARTITION_VIEWS=$(abspath $(QUAD))

.PHONY: place-ci place-quad views-quad place-top place layout-picture check-floorplan check-floorplan-top layout-final

place-ci: $(QUAD)/3_global.odb

place-quad: $(QUAD)/3_place.odb

views-quad: $(QUAD)/antenna_quad.lef

place-top: $(TOP)/3_place.odb

place: place-quad place-top

layout-final:
	@echo "layout-final: clock tree, routing and the final views are not part of the flow yet" >&2
	@exit 1

# one session a stage, rerun when the hash of what it reads changes

$(QUAD)/inputs.sha: FORCE
	$(call refresh-stamp,$(QUAD_NETLIST) $(QUAD_SDC) $(LAYOUT_COMMON) $(wildcard flow/antenna_quad/*.tcl),$(LAYOUT_THREADS))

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

# each corner's timing view in a session of its own, so that none takes another corner's delays
$(QUAD)/antenna_quad.lef: $(QUAD)/3_place.odb
	for corner in slow typ fast; do \
		$(QUAD_ENV) LAYOUT_STEP=views LAYOUT_CORNER=$$corner $(LAYPNR) -log $(QUAD)/views_$$corner.log \
			flow/antenna_quad/place.tcl > /dev/null || { tail -20 $(QUAD)/views_$$corner.log; exit 1; }; \
	done

$(TOP)/inputs.sha: FORCE
	$(call refresh-stamp,$(TOP_NETLIST) $(TOP_SDC) $(LAYOUT_COMMON) $(wildcard flow/riverbed_cpc/*.tcl),$(LAYOUT_THREADS))

$(TOP)/1_floorplan.odb: $(TOP)/inputs.sha $(QUAD)/antenna_quad.lef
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

# picture of the placed top, from its DEF
layout-picture: $(TOP)/3_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS=$(abspath $(QUAD)/antenna_quad.lef) PICTURE_DEF=$(abspath $<) \
		PICTURE_PNG=$(abspath doc/riverbed_cpc_placed.png) PICTURE_WIDTH=1200 \
		openroad -no_init -exit flow/common/picture.tcl > $(TOP)/picture.log 2>&1 \
		|| { tail -20 $(TOP)/picture.log; exit 1; }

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
