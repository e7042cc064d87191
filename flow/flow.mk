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
# the order between stages. Its goals must run one at a time, also when this
# make runs jobs side by side.
STOCK_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
	REPORTS_DIR=$(abspath $(FLOW_REPORTS)) \
	LOG_DIR=$(abspath $(FLOW_LOGS)) \
	OBJECTS_DIR=$(abspath $(FLOW_BUILD)/objects) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	TIMING_SDC=$(abspath $(FLOW_SDC)) \
	LAYOUT_SDC=$(abspath $(FLOW_SDC)) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(PNR_EXE)

# Stage inputs: the stage's own scripts and its sections of config.mk
FLOORPLAN_INPUTS = flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/power_sources.tcl \
	flow/floorplan_end.tcl
PLACE_INPUTS     = flow/port_buffers.tcl flow/place_start.tcl flow/pins.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/place_spread.tcl flow/place_end.tcl
CTS_INPUTS       = flow/cts_start.tcl flow/cts_end.tcl
ROUTE_INPUTS     = flow/grt_start.tcl
FINAL_INPUTS     = flow/final_start.tcl

FLOORPLAN_SECTIONS = Design_and_kit Floorplan
PLACE_SECTIONS     = Placement
CTS_SECTIONS       = Clock_tree
ROUTE_SECTIONS     = Clock_tree Routing_and_final
FINAL_SECTIONS     = Routing_and_final

.PHONY: floorplan place cts grt route final gds power-sources flow-pictures check-floorplan check-floorplan-cases

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_REPORTS)/3_place.png
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds a checksum of the stage's inputs and is rewritten only when
# that changes.
STAMPS = $(FLOW_BUILD)/stamps

config_sections = awk -v want='$(1)' \
	'/^\# [A-Z]/ && previous ~ /^\# ---/ { section = substr($$0, 3); gsub(/ /, "_", section) } \
	section == want { print } { previous = $$0 }' \
	flow/config.mk

define stage_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ $$(foreach section,$(2),$$(call config_sections,$$(section));) cat $(3) /dev/null; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_SECTIONS),$(FLOORPLAN_INPUTS)))
$(eval $(call stage_stamp,place,$(PLACE_SECTIONS),$(PLACE_INPUTS)))
$(eval $(call stage_stamp,cts,$(CTS_SECTIONS),$(CTS_INPUTS)))
$(eval $(call stage_stamp,route,$(ROUTE_SECTIONS),$(ROUTE_INPUTS)))
$(eval $(call stage_stamp,final,$(FINAL_SECTIONS),$(FINAL_INPUTS)))

.PHONY: FORCE
FORCE:

# The netlist and constraints are copied only when they differ, so that a
# repeated synthesis with the same result starts no layout.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# The constraints source their neighbours by their own path, so the flow's
# copy sources them where they stand.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(STAMPS)/constraints.sha
	mkdir -p $(@D)
	echo "source $(abspath $(FLOW_SDC))" > $@

$(eval $(call stage_stamp,constraints,,$(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(STAMPS)/floorplan.sha
	$(if $(PNR_EXE),,$(error PNR_EXE is not set: include tools/pnr.mk))
	$(STOCK_FLOW) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(if $(PNR_EXE),,$(error PNR_EXE is not set: include tools/pnr.mk))
	$(STOCK_FLOW) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(if $(PNR_EXE),,$(error PNR_EXE is not set: include tools/pnr.mk))
	$(STOCK_FLOW) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(if $(PNR_EXE),,$(error PNR_EXE is not set: include tools/pnr.mk))
	$(STOCK_FLOW) do-grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(if $(PNR_EXE),,$(error PNR_EXE is not set: include tools/pnr.mk))
	$(STOCK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(if $(PNR_EXE),,$(error PNR_EXE is not set: include tools/pnr.mk))
	$(STOCK_FLOW) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(STOCK_FLOW) do-gds

power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	cp $(FLOW_RESULTS)/power_sources.toml flow/power_sources.toml

# ----------------------------------------------------------------------------
# Pictures and the floorplan check
# ----------------------------------------------------------------------------

# Both read the DEF with the open OpenROAD, which cannot read the router's
# own database.
LAYOUT_VIEWER ?= openroad

flow-pictures: $(FLOW_REPORTS)/3_place.png $(FLOW_REPORTS)/6_final_overview.png

# The final layout without wires: SRAMs with their names, placement density
# and the ports by interface, drawn with the KLayout module of PYTHON_EXE
$(FLOW_REPORTS)/6_final_overview.png: $(FLOW_RESULTS)/6_final.odb scripts/layout_overview.py
	$(if $(PYTHON_EXE),,$(error PYTHON_EXE is not set: the picture needs Python with the KLayout module))
	$(PYTHON_EXE) scripts/layout_overview.py $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/lefs.txt $@ 1100

$(FLOW_REPORTS)/3_place.png: $(FLOW_RESULTS)/3_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_LIST=$(FLOW_RESULTS)/lefs.txt \
	  LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_DIR=$(abspath $(FLOW_REPORTS)) \
	  $(LAYOUT_VIEWER) -no_splash -exit scripts/layout_picture.tcl

CHECK_FLOORPLAN = LEF_LIST=$(FLOW_RESULTS)/lefs.txt FLOW_CONFIG=flow/config.mk \
	$(LAYOUT_VIEWER) -no_splash -exit scripts/check_floorplan.tcl

# A failure passes only where signoff/pending lists it, under the key that
# FLOORPLAN_LISTED gives to the start of its message. A run that ends
# without its count of failures fails.
FLOORPLAN_LISTED = floorplan_util:utilization at the floorplan is

define check_floorplan_stage
CHECK_STAGE=$(1) CHECK_DEF=$(2) $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_$(1).log 2>&1; status=$$?; \
cat $(FLOW_BUILD)/check_$(1).log; \
if [ $$status -ne 0 ]; then \
  grep -q '^check_floorplan: [0-9]* failures' $(FLOW_BUILD)/check_$(1).log || { echo "check-floorplan: $(1) check did not end"; exit 1; }; \
  grep '^FAIL  ' $(FLOW_BUILD)/check_$(1).log | sed 's/^FAIL  //' | while read -r message; do \
    key=; for entry in $(subst $(space),@,$(FLOORPLAN_LISTED)); do \
      entry=$${entry//@/ }; case "$$message" in "$${entry#*:}"*) key=$${entry%%:*};; esac; \
    done; \
    if [ -n "$$key" ] && grep -q "^$$key " signoff/pending; then \
      echo "check-floorplan: OPEN, listed in signoff/pending as $$key: $$message"; \
    else \
      echo "check-floorplan: FAIL: $$message"; exit 1; \
    fi; \
  done || exit 1; \
fi
endef

space := $(subst ,, )

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	@$(call check_floorplan_stage,floorplan,$(FLOW_RESULTS)/2_floorplan.def)
	@$(call check_floorplan_stage,placed,$(FLOW_RESULTS)/3_place.def)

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

# ----------------------------------------------------------------------------
# Hold slack of the flow, for the correlation with sign-off's
# ----------------------------------------------------------------------------

# The flow's hold slack at each endpoint at the fast corner below HOLD_LIMIT
# ps: after the clock tree stage's repair with wires estimated from placement,
# as that repair sees them, and on the final layout with its extracted wires.
HOLD_LIMIT ?= 60
HOLD_DIR    = $(FLOW_BUILD)/hold
HOLD_RUN    = HOLD_LIMIT=$(HOLD_LIMIT) $(STOCK_FLOW) run RUN_SCRIPT=$(abspath flow/hold_slacks.tcl)

# It reads the layout as it stands and builds nothing.
.PHONY: hold-slacks
hold-slacks:
	@for file in 4_cts.odb 4_cts.sdc 6_final.odb 6_final.sdc 6_final.spef; do \
	  test -f $(FLOW_RESULTS)/$$file || { echo "hold-slacks: FAIL, no $(FLOW_RESULTS)/$$file"; exit 1; }; \
	done
	mkdir -p $(HOLD_DIR)
	HOLD_DB=$(abspath $(FLOW_RESULTS)/4_cts.odb) HOLD_SDC=$(abspath $(FLOW_RESULTS)/4_cts.sdc) HOLD_SPEF= \
	  HOLD_OUT=$(abspath $(HOLD_DIR)/cts.tsv) $(HOLD_RUN) RUN_LOG_NAME_STEM=hold_cts > $(HOLD_DIR)/cts.log 2>&1
	HOLD_DB=$(abspath $(FLOW_RESULTS)/6_final.odb) HOLD_SDC=$(abspath $(FLOW_RESULTS)/6_final.sdc) \
	  HOLD_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) \
	  HOLD_OUT=$(abspath $(HOLD_DIR)/final.tsv) $(HOLD_RUN) RUN_LOG_NAME_STEM=hold_final > $(HOLD_DIR)/final.log 2>&1
	grep -h '^hold slacks:' $(HOLD_DIR)/cts.log $(HOLD_DIR)/final.log
