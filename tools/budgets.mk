# slack of the partition's port groups, from its sign-off run and flat across both levels

# checks.mk is read after this file, so these are expanded late
BUDGET_DIR = $(CHECKS)/budgets
BUDGET_SIGNOFF ?= $(BUILD)/signoff/antenna_quad
QUAD_BUDGET_NETLIST = $(CHECK_LAYOUT)/antenna_quad/$(QUAD_CHECK_STAGE).v
TOP_BUDGET_NETLIST = $(CHECK_LAYOUT)/riverbed_cpc/$(TOP_CHECK_STAGE).v

.PHONY: port-budgets port-budgets-bad

# one session: view, design, corner, constraints, further variables
define budget-session
	CHECK_DESIGN=$2 CHECK_CORNER=$3 CHECK_SDC=$4 CHECK_OUT=$(BUDGET_DIR)/$1_$3.csv \
		CHECK_QUAD_NETLIST=$(QUAD_BUDGET_NETLIST) CHECK_QUAD_SPEF=$(call layout_spef,antenna_quad,$3) \
		CHECK_TOP_NETLIST=$(TOP_BUDGET_NETLIST) CHECK_TOP_SPEF=$(call layout_spef,riverbed_cpc,$3) $5 \
		timeout $(CHECK_TIMEOUT) $(CHECK_SESSION) -log $(BUDGET_DIR)/$1_$3.log scripts/port_budgets.tcl > /dev/null 2>&1 || true
	grep -h "^port_budgets:" $(BUDGET_DIR)/$1_$3.log || { echo "port_budgets: FAIL $1 $3: the session ended early"; tail -3 $(BUDGET_DIR)/$1_$3.log; }
endef

define budget-sessions
	rm -rf $(BUDGET_DIR)
	mkdir -p $(BUDGET_DIR)
	$(call budget-session,flat,riverbed_cpc,slow,$(CHECK_CONSTRAINTS)/riverbed_cpc.func.sdc,$1)
	$(call budget-session,flat,riverbed_cpc,fast,$(CHECK_CONSTRAINTS)/riverbed_cpc.func.sdc,$1)
endef

port-budgets:
	$(call budget-sessions,)
	python3 scripts/port_budgets.py --results $(BUDGET_DIR) --signoff $(BUDGET_SIGNOFF) --out doc/port_budgets.rst $(if $(LAYOUT_COMMIT),--layout-commit $(LAYOUT_COMMIT))

# sessions without the partition's parasitics, and a sign-off folder with no timing table, whose
# tables must not be written
port-budgets-bad: BUDGET_DIR = $(CHECKS)/budgets-bad
port-budgets-bad:
	$(call budget-sessions,CHECK_QUAD_SPEF=$(BUDGET_DIR)/missing.spef)
	python3 scripts/port_budgets.py --results $(BUDGET_DIR) --signoff $(BUDGET_SIGNOFF) --out $(BUDGET_DIR)/port_budgets.rst \
		> $(BUDGET_DIR)/formatter.log 2>&1 || true
	@$(call expect-failure,$(BUDGET_DIR)/formatter.log,^port_budgets: FAIL flat slow: cannot read)
	@test -f $(CHECKS)/budgets/flat_slow.csv -a -f $(CHECKS)/budgets/flat_fast.csv \
		|| { echo "port-budgets-bad: the flat tables of make port-budgets are missing"; exit 1; }
	python3 scripts/port_budgets.py --results $(CHECKS)/budgets --signoff $(BUDGET_DIR) --out $(BUDGET_DIR)/port_budgets.rst \
		> $(BUDGET_DIR)/signoff.log 2>&1 || true
	@$(call expect-failure,$(BUDGET_DIR)/signoff.log,^port_budgets: FAIL signoff slow: expected one)
	test ! -e $(BUDGET_DIR)/port_budgets.rst
