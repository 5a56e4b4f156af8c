# worst paths and the reach of each timing exception, on the final layouts

PATHS_OUT ?= $(BUILD)/paths
PATHS_STAGE ?= final
PATHS_COUNT ?= 5
PATHS_MODES ?= func shift
PATHS_LEVELS := flat antenna_quad riverbed_cpc
PATHS_CORNERS := slow fast
PATHS_QUAD := $(CHECK_LAYOUT)/antenna_quad
PATHS_TOP := $(CHECK_LAYOUT)/riverbed_cpc
# the sign-off configuration whose record holds each level's exception counts, where not its own name
PATHS_RECORDED_AS ?=

.PHONY: worst-paths worst-paths-sessions exception-reach

# one session: level, mode, corner
define paths-session
	PATHS_LEVEL=$1 PATHS_MODE=$2 PATHS_CORNER=$3 PATHS_OUT=$(PATHS_OUT)/reports PATHS_COUNT=$(PATHS_COUNT) \
		PATHS_QUAD_NETLIST=$(PATHS_QUAD)/$(PATHS_STAGE).v PATHS_QUAD_SPEF=$(PATHS_QUAD)/$(PATHS_STAGE)_$3.spef \
		PATHS_TOP_NETLIST=$(PATHS_TOP)/$(PATHS_STAGE).v PATHS_TOP_SPEF=$(PATHS_TOP)/$(PATHS_STAGE)_$3.spef \
		PATHS_QUAD_VIEWS=$(CHECK_QUAD_VIEWS) timeout $(CHECK_TIMEOUT) $(CHECK_SESSION) \
		-log $(PATHS_OUT)/logs/$1_$2_$3.log scripts/worst_paths.tcl > /dev/null 2>&1 || true
	grep -h "^worst_paths:" $(PATHS_OUT)/logs/$1_$2_$3.log || echo "worst_paths: FAIL $1_$2_$3: the session ended early"

endef

worst-paths-sessions:
	rm -rf $(PATHS_OUT)/reports $(PATHS_OUT)/logs
	mkdir -p $(PATHS_OUT)/reports $(PATHS_OUT)/logs
	$(foreach level,$(PATHS_LEVELS),$(foreach mode,$(PATHS_MODES),$(foreach corner,$(PATHS_CORNERS),$(call paths-session,$(level),$(mode),$(corner)))))

# the sign-off counts each exception's endpoints at the first corner of each mode, which is slow
define exceptions-session
	EXCEPTIONS_LEVEL=$1 EXCEPTIONS_MODE=$2 EXCEPTIONS_OUT=$(PATHS_OUT)/exceptions \
		EXCEPTIONS_NETLIST=$(CHECK_LAYOUT)/$1/$(PATHS_STAGE).v EXCEPTIONS_SPEF=$(CHECK_LAYOUT)/$1/$(PATHS_STAGE)_slow.spef \
		EXCEPTIONS_QUAD_VIEWS=$(CHECK_QUAD_VIEWS) timeout $(CHECK_TIMEOUT) $(CHECK_SESSION) \
		-log $(PATHS_OUT)/logs/exceptions_$1_$2.log scripts/exceptions.tcl > /dev/null 2>&1 || true
	grep -h "^exceptions:" $(PATHS_OUT)/logs/exceptions_$1_$2.log || echo "exceptions: FAIL $1 $2: the session ended early"

endef

exception-reach:
	rm -rf $(PATHS_OUT)/exceptions
	mkdir -p $(PATHS_OUT)/exceptions $(PATHS_OUT)/logs
	$(foreach level,antenna_quad riverbed_cpc,$(foreach mode,func shift,$(call exceptions-session,$(level),$(mode))))
	python3 scripts/worst_paths.py exceptions --root $(CURDIR) --target exception-reach $(addprefix --recorded-as ,$(PATHS_RECORDED_AS)) \
		--out $(PATHS_OUT)/exceptions.rst $(PATHS_OUT)/exceptions/*.tsv

worst-paths: worst-paths-sessions exception-reach
	python3 scripts/worst_paths.py paths --count $(PATHS_COUNT) --modes "$(PATHS_MODES)" --target worst-paths \
		--layout "$(PATHS_STAGE) layouts of both levels and the SPEF of each corner from the layout flow" \
		--out $(PATHS_OUT)/paths.rst $(PATHS_OUT)/reports/*.rpt

# release 1.1: the worst flat paths from and to the new registers and into the rebuilt read data, in
# func at the slow and fast corners; release 1.2 (CHANGE_NAME=fix): into the crossing's rebuilt
# registers, with the recovery and removal checks of its resets
CHANGE_NAME ?= change
.PHONY: change-paths fix-paths
fix-paths:
	$(MAKE) --no-print-directory change-paths CHANGE_NAME=fix

change-paths:
	rm -rf $(PATHS_OUT)/$(CHANGE_NAME)
	mkdir -p $(PATHS_OUT)/$(CHANGE_NAME)/reports $(PATHS_OUT)/$(CHANGE_NAME)/logs
	status=0; \
	for corner in slow fast; do \
		PATHS_CHANGE=$(if $(filter fix,$(CHANGE_NAME)),fix,1) PATHS_LEVEL=flat PATHS_MODE=func PATHS_CORNER=$$corner PATHS_OUT=$(PATHS_OUT)/$(CHANGE_NAME)/reports \
			PATHS_COUNT=1 PATHS_QUAD_NETLIST=$(PATHS_QUAD)/$(PATHS_STAGE).v \
			PATHS_QUAD_SPEF=$(PATHS_QUAD)/$(PATHS_STAGE)_$$corner.spef PATHS_TOP_NETLIST=$(PATHS_TOP)/$(PATHS_STAGE).v \
			PATHS_TOP_SPEF=$(PATHS_TOP)/$(PATHS_STAGE)_$$corner.spef PATHS_QUAD_VIEWS=$(CHECK_QUAD_VIEWS) \
			timeout $(CHECK_TIMEOUT) $(CHECK_SESSION) -log $(PATHS_OUT)/$(CHANGE_NAME)/logs/$$corner.log \
			scripts/worst_paths.tcl > /dev/null 2>&1 || status=1; \
		grep -h "^worst_paths:" $(PATHS_OUT)/$(CHANGE_NAME)/logs/$$corner.log | grep "change\|FAIL" || status=1; \
		grep -q "^worst_paths: FAIL" $(PATHS_OUT)/$(CHANGE_NAME)/logs/$$corner.log && status=1; \
	done; \
	exit $$status
