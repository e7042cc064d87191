# ============================================================================
# layout_checks.mk : SLVT share, utilization and clock tree checks
# ============================================================================

LAYOUT_RESULTS    ?= build/flow/results
LAYOUT_CHECKS     ?= build/layoutchk
LAYOUT_LEFS       ?= $(LAYOUT_RESULTS)/lefs.txt
FLOORPLAN_DEF     ?= $(LAYOUT_RESULTS)/2_floorplan.def
FLOORPLAN_NETLIST ?= $(LAYOUT_RESULTS)/1_2_yosys.v
FINAL_DEF         ?= $(LAYOUT_RESULTS)/6_final.def
FINAL_SPEF        ?= $(LAYOUT_RESULTS)/6_final.spef
LAYOUT_TOOL       ?= openroad -no_splash -threads 2 -exit

# DEF, NETLIST and SPEF count only when they are given on the command line,
# because the synthesis makefile gives NETLIST a default of its own.
given = $(if $(filter command line,$(origin $(1))),$($(1)),$(2))

# Runs one check script with the inputs given, keeps its log, and prints the
# report without the tool's progress lines.
run_layout_check = mkdir -p $(LAYOUT_CHECKS); \
	LEF_LIST=$(LAYOUT_LEFS) $(2) $(LAYOUT_TOOL) scripts/$(1).tcl > $(LAYOUT_CHECKS)/$(1).log 2>&1; \
	status=$$?; \
	grep -v -e '^\[INFO' -e '^\[WARNING' -e '^ *$$' $(LAYOUT_CHECKS)/$(1).log; \
	exit $$status

.PHONY: slvt-share floorplan-util clock-tree bank-crossings added-cells layout-check-cases

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# DEF or NETLIST names the design to count, the final layout by default.
slvt-share:
	@$(call run_layout_check,slvt_share,DEF=$(if $(call given,NETLIST),,$(call given,DEF,$(FINAL_DEF))) NETLIST=$(call given,NETLIST))

# The starting utilization is taken from the netlist that the floorplan was
# made from, which the flow keeps beside its results.
floorplan-util:
	@$(call run_layout_check,floorplan_util,DEF=$(call given,DEF,$(FLOORPLAN_DEF)) \
	  NETLIST=$(call given,NETLIST,$(FLOORPLAN_NETLIST)) FINAL_DEF=$(FINAL_DEF))

# SPEF= (empty) estimates the wires from placement, as for a DEF of the clock
# tree stage.
clock-tree:
	@$(call run_layout_check,clock_tree,DEF=$(call given,DEF,$(FINAL_DEF)) \
	  SPEF=$(call given,SPEF,$(FINAL_SPEF)) SDC=constraints/func.sdc)

# Nets that pass over each SRAM of the bank row on M6, a report for the
# global-route overflow there
bank-crossings:
	@$(call run_layout_check,bank_crossings,DEF=$(call given,DEF,$(FINAL_DEF)))

# Cells of the layout by the stage and purpose that added them, and the pins
# that the hold buffers delay
added-cells:
	@$(call run_layout_check,added_cells,DEF=$(call given,DEF,$(FINAL_DEF)))

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Each case edits a good DEF into a bad one, and the check of its prefix must
# fail on it with the message of its expect line. Utilization cases edit the
# floorplan, the others the final layout.
LAYOUT_CASES = $(wildcard tests/cases/slvt_*.tcl tests/cases/util_*.tcl tests/cases/clock_*.tcl tests/cases/cells_*.tcl)

layout-check-cases:
	@mkdir -p $(LAYOUT_CHECKS)/cases; \
	for case in $(LAYOUT_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  bad=$(LAYOUT_CHECKS)/cases/$$name.def; \
	  case $$name in \
	    slvt_*)  input=$(FINAL_DEF);     check=slvt_share;     inputs="DEF=$$bad" ;; \
	    util_*)  input=$(FLOORPLAN_DEF); check=floorplan_util; inputs="DEF=$$bad NETLIST=$(FLOORPLAN_NETLIST) FINAL_DEF=$$bad" ;; \
	    clock_*) input=$(FINAL_DEF);     check=clock_tree;     inputs="DEF=$$bad SPEF= SDC=constraints/func.sdc" ;; \
	    cells_*) input=$(FINAL_DEF);     check=added_cells;    inputs="DEF=$$bad" ;; \
	  esac; \
	  LEF_LIST=$(LAYOUT_LEFS) CASE_INPUT=$$input CASE_OUTPUT=$$bad \
	    $(LAYOUT_TOOL) $$case > $(LAYOUT_CHECKS)/cases/$$name.edit.log 2>&1 \
	    || { echo "$$name: the edit failed, see $(LAYOUT_CHECKS)/cases/$$name.edit.log"; exit 1; }; \
	  if env LEF_LIST=$(LAYOUT_LEFS) $$inputs $(LAYOUT_TOOL) scripts/$$check.tcl \
	      > $(LAYOUT_CHECKS)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad layout"; exit 1; \
	  fi; \
	  grep -F -- "FAIL" $(LAYOUT_CHECKS)/cases/$$name.log | grep -F -q -- "$$expect" \
	    || { echo "$$name: the check failed without '$$expect'"; exit 1; }; \
	  echo "$$name: failed as expected"; grep -F -- "$$expect" $(LAYOUT_CHECKS)/cases/$$name.log; \
	done
