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

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

# make view-check compares the LEF with the routed DEF, the ports of each
# netlist and Liberty model with the LEF, each Liberty model with the flat
# routed block at its corner (the same plain port constraints in both
# sessions, port by port: the model may be pessimistic, but no slack of it
# may lie more than VIEW_MODEL_TOL above the flat block's), and each written
# SDC with the constraints that it was written from (read back on the routed
# block, port by port and worst slack, within VIEW_SDC_TOL). Each timing session is one stepping, one corner and one
# constraints file; flow/view_check.tcl writes its port slacks.
VIEW_CHECK_DIR   = $(HANDOFF_DIR)/check
VIEW_MODEL_TOL   = 3.0
VIEW_SDC_TOL     = 0.5
VIEW_CHECK_RUN   = $(HANDOFF_FLOW) run RUN_SCRIPT=$(abspath flow/view_check.tcl)

.PHONY: view-check view-check-cases

define view_check_stepping
$(VIEW_CHECK_DIR)/$(1)_wrapper.v: $(HANDOFF_DIR)/$(1)/fault_stall_queue.v scripts/check_views.py
	mkdir -p $$(@D)
	python3 scripts/check_views.py wrapper --netlist $$< --out $$@

$(VIEW_CHECK_DIR)/$(1)_flat_%.tsv: $(2)/6_final.odb flow/view_check.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	VIEW_KIND=flat VIEW_CORNER=$$* VIEW_SOURCE=$(abspath $(2)) VIEW_CORE_PERIOD=$(3) VIEW_OUTPUT=$(abspath $$@) \
	  $(VIEW_CHECK_RUN) RUN_LOG_NAME_STEM=check_$(1)_flat_$$* > /dev/null

$(VIEW_CHECK_DIR)/$(1)_model_%.tsv: $(HANDOFF_DIR)/$(1)/fault_stall_queue_%.lib $(VIEW_CHECK_DIR)/$(1)_wrapper.v \
		$(HANDOFF_DIR)/fault_stall_queue.lef flow/view_check.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	VIEW_KIND=model VIEW_CORNER=$$* VIEW_CORE_PERIOD=$(3) VIEW_OUTPUT=$(abspath $$@) \
	  VIEW_LIB=$(abspath $(HANDOFF_DIR)/$(1)/fault_stall_queue_$$*.lib) \
	  VIEW_LEF=$(abspath $(HANDOFF_DIR)/fault_stall_queue.lef) \
	  VIEW_WRAPPER=$(abspath $(VIEW_CHECK_DIR)/$(1)_wrapper.v) \
	  $(VIEW_CHECK_RUN) RUN_LOG_NAME_STEM=check_$(1)_model_$$* > /dev/null

$(VIEW_CHECK_DIR)/$(1)_source_%.tsv: $(2)/6_final.odb constraints/%.sdc flow/view_check.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	VIEW_KIND=sdc VIEW_CORNER=SS VIEW_SOURCE=$(abspath $(2)) VIEW_CORE_PERIOD=$(3) VIEW_OUTPUT=$(abspath $$@) \
	  VIEW_SDC=$(abspath constraints/$$*.sdc) \
	  $(VIEW_CHECK_RUN) RUN_LOG_NAME_STEM=check_$(1)_source_$$* > /dev/null

$(VIEW_CHECK_DIR)/$(1)_written_%.tsv: $(2)/6_final.odb $(HANDOFF_DIR)/$(1)/fault_stall_queue_%.sdc flow/view_check.tcl
	mkdir -p $$(@D) $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	VIEW_KIND=sdc VIEW_CORNER=SS VIEW_SOURCE=$(abspath $(2)) VIEW_CORE_PERIOD=$(3) VIEW_OUTPUT=$(abspath $$@) \
	  VIEW_SDC=$(abspath $(HANDOFF_DIR)/$(1)/fault_stall_queue_$$*.sdc) \
	  $(VIEW_CHECK_RUN) RUN_LOG_NAME_STEM=check_$(1)_written_$$* > /dev/null

VIEW_TABLES_$(1) = $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/$(1)_flat_$(corner).tsv $(VIEW_CHECK_DIR)/$(1)_model_$(corner).tsv) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_CHECK_DIR)/$(1)_source_$(mode).tsv $(VIEW_CHECK_DIR)/$(1)_written_$(mode).tsv)
VIEW_ARGS_$(1) = --netlist $(HANDOFF_DIR)/$(1)/fault_stall_queue.v \
	$(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(HANDOFF_DIR)/$(1)/fault_stall_queue_$(corner).lib \
	  --compare $(1)-model-$(corner):$(VIEW_CHECK_DIR)/$(1)_flat_$(corner).tsv:$(VIEW_CHECK_DIR)/$(1)_model_$(corner).tsv:$(VIEW_MODEL_TOL):model) \
	$(foreach mode,$(VIEW_MODES),--compare $(1)-sdc-$(mode):$(VIEW_CHECK_DIR)/$(1)_source_$(mode).tsv:$(VIEW_CHECK_DIR)/$(1)_written_$(mode).tsv:$(VIEW_SDC_TOL):exact)
endef

$(eval $(call view_check_stepping,base,$(FLOW_RESULTS),869.6))
$(eval $(call view_check_stepping,eco,$(ECO_RESULTS),$(ECO_PERIOD)))

view-check: $(VIEW_TABLES_base) $(VIEW_TABLES_eco) $(HANDOFF_DIR)/fault_stall_queue.lef
	python3 scripts/check_views.py check --lef $(HANDOFF_DIR)/fault_stall_queue.lef \
	  --def $(FLOW_RESULTS)/6_final.def $(VIEW_ARGS_base) $(VIEW_ARGS_eco) | tee $(VIEW_CHECK_DIR)/view_check.log
	@grep -q '^VIEW CHECK PASS$$' $(VIEW_CHECK_DIR)/view_check.log

# Each case feeds the check one bad input, and the check must fail on it: a
# LEF with one pin 10 nm narrower, a model's table with one output's setup
# slack 10 ps above the flat block's, and a written SDC with one input budget
# 100 ps longer, read back on the routed block.
view-check-cases: $(VIEW_TABLES_base) $(HANDOFF_DIR)/fault_stall_queue.lef
	@mkdir -p $(VIEW_CHECK_DIR)/cases
	@python3 -c "import re,sys; t=open(sys.argv[1]).read(); m=re.search(r'(PIN csr_ack\b.*?RECT\s+)([\d.]+)', t, re.S); \
	  open(sys.argv[2],'w').write(t[:m.start(2)] + '%.3f' % (float(m.group(2)) + 0.01) + t[m.end(2):])" \
	  $(HANDOFF_DIR)/fault_stall_queue.lef $(VIEW_CHECK_DIR)/cases/moved_pin.lef
	@if python3 scripts/check_views.py check --lef $(VIEW_CHECK_DIR)/cases/moved_pin.lef \
	    --def $(FLOW_RESULTS)/6_final.def > $(VIEW_CHECK_DIR)/cases/moved_pin.log; then \
	  echo "moved_pin: the check passed"; exit 1; fi
	@grep -q '^FAIL signal pins' $(VIEW_CHECK_DIR)/cases/moved_pin.log && grep -q 'csr_ack: shapes' $(VIEW_CHECK_DIR)/cases/moved_pin.log \
	  || { echo "moved_pin: failed for another reason"; cat $(VIEW_CHECK_DIR)/cases/moved_pin.log; exit 1; }
	@echo "moved_pin: failed as expected"
	@awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "m_axi_wvalid" && $$2 != "none" { $$2 = sprintf("%.2f", $$2 + 10) } { print }' \
	  $(VIEW_CHECK_DIR)/base_model_SS.tsv > $(VIEW_CHECK_DIR)/cases/off_slack.tsv
	@if python3 scripts/check_views.py check --lef $(HANDOFF_DIR)/fault_stall_queue.lef --def $(FLOW_RESULTS)/6_final.def \
	    --compare off_slack:$(VIEW_CHECK_DIR)/base_flat_SS.tsv:$(VIEW_CHECK_DIR)/cases/off_slack.tsv:$(VIEW_MODEL_TOL):model \
	    > $(VIEW_CHECK_DIR)/cases/off_slack.log; then \
	  echo "off_slack: the check passed"; exit 1; fi
	@grep -q 'm_axi_wvalid setup' $(VIEW_CHECK_DIR)/cases/off_slack.log \
	  || { echo "off_slack: failed for another reason"; cat $(VIEW_CHECK_DIR)/cases/off_slack.log; exit 1; }
	@echo "off_slack: failed as expected"
	@sed '0,/set_input_delay 2500.0000 -clock \[get_clocks {reg_clk}\] -max/s//set_input_delay 2600.0000 -clock [get_clocks {reg_clk}] -max/' \
	  $(HANDOFF_DIR)/base/fault_stall_queue_func.sdc > $(VIEW_CHECK_DIR)/cases/changed_budget.sdc
	@VIEW_KIND=sdc VIEW_CORNER=SS VIEW_SOURCE=$(abspath $(FLOW_RESULTS)) VIEW_CORE_PERIOD=869.6 \
	  VIEW_OUTPUT=$(abspath $(VIEW_CHECK_DIR)/cases/changed_budget.tsv) \
	  VIEW_SDC=$(abspath $(VIEW_CHECK_DIR)/cases/changed_budget.sdc) \
	  $(VIEW_CHECK_RUN) RUN_LOG_NAME_STEM=check_case_changed_budget > /dev/null
	@if python3 scripts/check_views.py check --lef $(HANDOFF_DIR)/fault_stall_queue.lef --def $(FLOW_RESULTS)/6_final.def \
	    --compare changed_budget:$(VIEW_CHECK_DIR)/base_source_func.tsv:$(VIEW_CHECK_DIR)/cases/changed_budget.tsv:$(VIEW_SDC_TOL):exact \
	    > $(VIEW_CHECK_DIR)/cases/changed_budget.log; then \
	  echo "changed_budget: the check passed"; exit 1; fi
	@grep -q 'csr_addr\[0\] setup' $(VIEW_CHECK_DIR)/cases/changed_budget.log \
	  || { echo "changed_budget: failed for another reason"; cat $(VIEW_CHECK_DIR)/cases/changed_budget.log; exit 1; }
	@echo "changed_budget: failed as expected"
