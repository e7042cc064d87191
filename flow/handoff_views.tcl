# ============================================================================
# handoff_views.tcl : Liberty model or SDC of one stepping and corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set lib_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
foreach lib [concat $::env([dict get $lib_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_SOURCE)/6_final.odb
read_spef $::env(VIEW_SOURCE)/6_final.spef

# The SDC's driving cell would add its delay to every arc of the model, so
# the model is written from the constraints without it.
if {$::env(VIEW_KIND) eq "lib"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
}

set ::clock_tree_built 1
set core_period $::env(VIEW_CORE_PERIOD)
read_sdc $::env(VIEW_SDC)

# Constraints with the port budgets resolved, for the chip's timing
if {$::env(VIEW_KIND) eq "sdc"} {
  write_sdc -no_timestamp $::env(VIEW_OUTPUT)
  exit
}

write_timing_model -library_name fault_stall_queue_$corner -cell_name fault_stall_queue $::env(VIEW_OUTPUT)
