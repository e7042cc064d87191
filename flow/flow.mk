# ============================================================================
# flow.mk : layout stages from the netlist to placement
# ============================================================================

FLOW_BUILD   ?= build/flow
FLOW_NETLIST ?= build/synth/fault_stall_queue.v
FLOW_SDC     ?= constraints/func.sdc
FLOW_THREADS ?= 8

FLOW_RESULTS  = $(FLOW_BUILD)/results
FLOW_REPORTS  = $(FLOW_BUILD)/reports
FLOW_LOGS     = $(FLOW_BUILD)/logs

# The stock flow's own dependencies would send every call back through its
# synthesis, so each stage is started with its do- target and this file keeps
# the order between stages.
STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
	REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
	LOG_DIR=$(abspath $(FLOW_LOGS)) \
	OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	TIMING_SDC=$(abspath $(FLOW_SDC)) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(PNR_EXE)

FLOORPLAN_INPUTS = flow/config.mk flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl \
	flow/pdn.tcl flow/power_sources.tcl flow/floorplan_end.tcl
PLACE_INPUTS     = flow/config.mk flow/pins.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/place_spread.tcl \
	flow/place_end.tcl

.PHONY: floorplan place power-sources flow-pictures check-floorplan check-floorplan-cases

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_REPORTS)/3_place.png

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# The constraints source their neighbours by their own path, so the flow's
# copy sources them where they stand.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)
	mkdir -p $(@D)
	echo "source $(abspath $(FLOW_SDC))" > $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_INPUTS)
	$(if $(PNR_EXE),,$(error PNR_EXE is not set: include tools/pnr.mk))
	$(STOCK_FLOW) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(if $(PNR_EXE),,$(error PNR_EXE is not set: include tools/pnr.mk))
	$(STOCK_FLOW) do-place

power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	cp $(FLOW_RESULTS)/power_sources.toml flow/power_sources.toml

# ----------------------------------------------------------------------------
# Pictures and the floorplan check
# ----------------------------------------------------------------------------

# Both read the DEF with the open OpenROAD, which cannot read the router's
# own database.
LAYOUT_VIEWER ?= openroad

flow-pictures: $(FLOW_REPORTS)/3_place.png

$(FLOW_REPORTS)/3_place.png: $(FLOW_RESULTS)/3_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_LIST=$(FLOW_RESULTS)/lefs.txt \
	  LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_DIR=$(abspath $(FLOW_REPORTS)) \
	  $(LAYOUT_VIEWER) -no_splash -exit scripts/layout_picture.tcl

CHECK_FLOORPLAN = LEF_LIST=$(FLOW_RESULTS)/lefs.txt FLOW_CONFIG=flow/config.mk \
	$(LAYOUT_VIEWER) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_RESULTS)/2_floorplan.def $(CHECK_FLOORPLAN)
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_RESULTS)/3_place.def $(CHECK_FLOORPLAN)

# Each case edits the placed DEF into a bad one, and the check must fail on it
# with the message that the case names.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-cases: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_BUILD)/cases
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  LEF_LIST=$(FLOW_RESULTS)/lefs.txt CASE_INPUT=$(FLOW_RESULTS)/3_place.def \
	    CASE_OUTPUT=$(FLOW_BUILD)/cases/$$name.def \
	    $(LAYOUT_VIEWER) -no_splash -exit $$case > $(FLOW_BUILD)/cases/$$name.edit.log 2>&1 || exit 1; \
	  if CHECK_STAGE=placed CHECK_DEF=$(FLOW_BUILD)/cases/$$name.def $(CHECK_FLOORPLAN) \
	      > $(FLOW_BUILD)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad layout"; exit 1; \
	  fi; \
	  grep -F -- "FAIL" $(FLOW_BUILD)/cases/$$name.log | grep -F -q -- "$$expect" \
	    || { echo "$$name: the check failed without '$$expect'"; exit 1; }; \
	  echo "$$name: failed as expected"; grep -F -- "$$expect" $(FLOW_BUILD)/cases/$$name.log; \
	done
