# ============================================================================
# netlist.mk : scan shift and idle power on the layout netlist
# ============================================================================

# The names differ from synthesis's NETLIST, whose default is the
# synthesized netlist.
LAYOUT_NETLIST  ?= build/flow/results/6_final.v
LAYOUT_DEF      ?= build/flow/results/6_final.def
LAYOUT_SPEF     ?=
NETSIM_DIR      ?= build/netsim
NETSIM_THREADS  ?= 2
POWER_PERIOD_NS ?= 0.8696

export NETSIM_THREADS POWER_PERIOD_NS

NETLIST_NAME = $(basename $(notdir $(LAYOUT_NETLIST)))
SCAN_DIR     = $(NETSIM_DIR)/scan/$(NETLIST_NAME)
POWER_DIR    = $(NETSIM_DIR)/power/$(NETLIST_NAME)
CASE_DIR     = $(NETSIM_DIR)/cases

.PHONY: scan-shift idle-power idle-power-activity netlist-cases

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift:
	scripts/scan_shift.sh $(LAYOUT_NETLIST) $(SCAN_DIR)

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

idle-power-activity:
	scripts/idle_power.sh simulate $(LAYOUT_NETLIST) $(POWER_DIR)

idle-power: idle-power-activity
	scripts/idle_power.sh analyse $(LAYOUT_DEF) $(POWER_DIR) $(LAYOUT_SPEF)

# ----------------------------------------------------------------------------
# Cases that must fail
# ----------------------------------------------------------------------------

# Each case makes one bad input, and its check must fail with the message
# that the case names. The power cases take the activity that idle-power
# left for the same netlist.
SCAN_CASES  = $(wildcard tests/cases/scan_*.tcl)
POWER_CASES = $(wildcard tests/cases/power_*.tcl)

define expect_failure
if $(2) > $(CASE_DIR)/$(1).log 2>&1; then \
  echo "$(1): the check passed a bad input"; exit 1; \
fi; \
grep -F -q -- "$$(sed -n 's/^# expect: //p' tests/cases/$(1).tcl)" $(CASE_DIR)/$(1).log \
  || { echo "$(1): the check failed without the expected message"; tail -n 3 $(CASE_DIR)/$(1).log; exit 1; }; \
echo "$(1): failed as expected"; grep -F -- "FAIL" $(CASE_DIR)/$(1).log | tail -n 1
endef

netlist-cases:
	@mkdir -p $(CASE_DIR)
	@for path in $(SCAN_CASES); do \
	  name=$$(basename $$path .tcl); \
	  tclsh $$path $(LAYOUT_NETLIST) $(CASE_DIR)/$$name.v || exit 1; \
	  $(call expect_failure,$$name,scripts/scan_shift.sh $(CASE_DIR)/$$name.v $(CASE_DIR)/$$name); \
	done
	@for path in $(POWER_CASES); do \
	  [ -s $(POWER_DIR)/full.vcd ] && [ -s $(POWER_DIR)/idle.vcd ] \
	    || { echo "no activity in $(POWER_DIR): run make idle-power first"; exit 1; }; \
	  name=$$(basename $$path .tcl); \
	  tclsh $$path $(POWER_DIR)/full.vcd $(POWER_DIR)/idle.vcd $(CASE_DIR)/$$name.vcd || exit 1; \
	  $(call expect_failure,$$name,POWER_IDLE_VCD=$(CASE_DIR)/$$name.vcd \
	    POWER_LOG=$(CASE_DIR)/$$name.power.log scripts/idle_power.sh analyse $(LAYOUT_DEF) $(POWER_DIR) $(LAYOUT_SPEF)); \
	done
