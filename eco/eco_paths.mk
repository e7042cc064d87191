# ============================================================================
# eco_paths.mk : worst endpoints before and after the ECO round
# ============================================================================

# The base and the ECO database at the ECO's period, each in a session of
# its own, on the flow's extraction. The reports go to the ECO's reports.
.PHONY: eco-paths

eco-paths: $(ECO_REPORTS)/eco_paths_before.txt $(ECO_REPORTS)/eco_paths_after.txt

$(ECO_REPORTS)/eco_paths_before.txt: $(FLOW_RESULTS)/6_final.odb eco/eco_paths.tcl
	mkdir -p $(ECO_REPORTS) $(ECO_BUILD)/logs $(ECO_BUILD)/objects
	ECO_PATHS_SOURCE=$(abspath $(FLOW_RESULTS)) ECO_PATHS_OUTPUT=$(abspath $@) \
	  ECO_SDC=$(abspath $(FLOW_SDC)) ECO_CORE_PERIOD=$(ECO_PERIOD) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/eco_paths.tcl) RUN_LOG_NAME_STEM=eco_paths_before > /dev/null
	head -n 3 $@

$(ECO_REPORTS)/eco_paths_after.txt: $(ECO_RESULTS)/6_final.odb eco/eco_paths.tcl
	mkdir -p $(ECO_REPORTS) $(ECO_BUILD)/logs $(ECO_BUILD)/objects
	ECO_PATHS_SOURCE=$(abspath $(ECO_RESULTS)) ECO_PATHS_OUTPUT=$(abspath $@) \
	  ECO_SDC=$(abspath $(FLOW_SDC)) ECO_CORE_PERIOD=$(ECO_PERIOD) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/eco_paths.tcl) RUN_LOG_NAME_STEM=eco_paths_after > /dev/null
	head -n 3 $@
