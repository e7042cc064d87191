# ============================================================================
# eco_paths.tcl : worst setup endpoints of one database at the ECO's period
# ============================================================================

# Reads the routed database in ECO_PATHS_SOURCE with its extracted wires and
# the constraints at ECO_CORE_PERIOD, and writes the worst setup and hold
# endpoints at the slow and fast corners to ECO_PATHS_OUTPUT. The ECO round
# runs it on the base before the round and on the ECO database after it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_PATHS_SOURCE)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_PATHS_SOURCE)/6_final.spef
}

set ::clock_tree_built 1
set core_period $::env(ECO_CORE_PERIOD)
read_sdc $::env(ECO_SDC)
set_thread_count 2

set out [open $::env(ECO_PATHS_OUTPUT) w]
puts $out "# $::env(ECO_PATHS_SOURCE) at core_clk $core_period ps, the flow's extraction"
puts $out [format "setup_wns_ps %.2f" [sta::worst_slack -max]]
puts $out [format "hold_wns_ps %.2f" [sta::worst_slack -min]]
close $out
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end -digits 1 \
  >> $::env(ECO_PATHS_OUTPUT)
report_checks -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $::env(ECO_PATHS_OUTPUT)
