# ============================================================================
# handoff.mk : hand-off views of both steppings
# ============================================================================

HANDOFF_DIR ?= build/handoff
VIEW_CORNERS = SS TT FF
VIEW_MODES   = func shift

HANDOFF_FLOW = $(STOCK_FLOW) \
	RESULTS_DIR=$(abspath $(HANDOFF_DIR)/work) \
	REPORTS_DIR=$(abspath $(HANDOFF_DIR)/work) \
	LOG_DIR=$(abspath $(HANDOFF_DIR)/logs) \
	OBJECTS_DIR=$(abspath $(HANDOFF_DIR)/work)

.PHONY: handoff handoff-base handoff-eco

handoff: handoff-base handoff-eco $(HANDOFF_DIR)/fault_stall_queue.lef $(HANDOFF_DIR)/fault_stall_queue_scan_chains.txt

# The LEF is the base's, since the ECO keeps the outline, pins and blockages.
$(HANDOFF_DIR)/fault_stall_queue.lef: $(FLOW_RESULTS)/6_final.odb flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	VIEW_SOURCE=$(abspath $(FLOW_RESULTS)) VIEW_OUTPUT=$(abspath $@) \
	  $(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath flow/handoff_lef.tcl) RUN_LOG_NAME_STEM=lef > /dev/null

# The ECO keeps every flop and chain.
$(HANDOFF_DIR)/fault_stall_queue_scan_chains.txt: $(FLOW_RESULTS)/6_final.odb
	cp $(FLOW_REPORTS)/scan_chains.txt $@

# One stepping: its name, its results folder and its core period (ps).
# Liberty is written in func mode, in one session for each corner, so that
# no corner's delays reach another's model.
define handoff_stepping
handoff-$(1): $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/fault_stall_queue_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(1)/fault_stall_queue_$(mode).sdc) \
	$(foreach view,gds v spef,$(HANDOFF_DIR)/$(1)/fault_stall_queue.$(view))

$(HANDOFF_DIR)/$(1)/fault_stall_queue_%.lib: $(2)/6_final.odb flow/handoff_views.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	VIEW_KIND=lib VIEW_CORNER=$$* VIEW_SOURCE=$(abspath $(2)) VIEW_CORE_PERIOD=$(3) \
	  VIEW_SDC=$(abspath constraints/func.sdc) VIEW_OUTPUT=$(abspath $$@) \
	  $(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath flow/handoff_views.tcl) RUN_LOG_NAME_STEM=$(1)_$$* > /dev/null

$(HANDOFF_DIR)/$(1)/fault_stall_queue_%.sdc: $(2)/6_final.odb flow/handoff_views.tcl constraints/%.sdc
	mkdir -p $$(@D) $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	VIEW_KIND=sdc VIEW_CORNER=SS VIEW_SOURCE=$(abspath $(2)) VIEW_CORE_PERIOD=$(3) \
	  VIEW_SDC=$(abspath constraints/$$*.sdc) VIEW_OUTPUT=$(abspath $$@) \
	  $(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath flow/handoff_views.tcl) RUN_LOG_NAME_STEM=$(1)_$$* > /dev/null

$(HANDOFF_DIR)/$(1)/fault_stall_queue.%: $(2)/6_final.%
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_stepping,base,$(FLOW_RESULTS),869.6))
$(eval $(call handoff_stepping,eco,$(ECO_RESULTS),$(ECO_PERIOD)))
