# ============================================================================
# floorplan_end.tcl : bump feed points and floorplan DEF
# ============================================================================

source $::env(FLOW_SCRIPTS)/power_sources.tcl
write_def $::env(RESULTS_DIR)/2_floorplan.def

# Views for the check and the pictures, which read the DEF
set views [open $::env(RESULTS_DIR)/lefs.txt w]
puts $views [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \n]
close $views
