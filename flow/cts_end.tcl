# ============================================================================
# cts_end.tcl : timing repair on the built tree
# ============================================================================

# Port budgets follow the tree's mean arrival, so the constraints are read
# again once the tree stands.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# The layout leaves scan_en free, so the scan inputs' short paths from the
# chain neighbours get hold repair. Functional mode holds scan_en low and the
# shift mode times the scan ports' setup at 100 MHz, so here only their hold
# is timed.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]

# The input ports of reg_clk: the estimates of this stage and of global
# routing put up to 25 ps more delay on such a port's net than extraction of
# the routed layout finds, so that their hold slack fell from 26.6 ps at
# global routing to 4.3 ps routed (csr_wdata[3], trial hold-6). The layout
# times reg_clk's hold with the uncertainty of LAYOUT_REG_HOLD_UNCERTAINTY
# (ps), which the written constraints carry to the later stages.
if {[info exists ::env(LAYOUT_REG_HOLD_UNCERTAINTY)] && $::env(LAYOUT_REG_HOLD_UNCERTAINTY) ne ""} {
  set_clock_uncertainty -hold $::env(LAYOUT_REG_HOLD_UNCERTAINTY) [get_clocks reg_clk]
}

# The functional inputs of core_clk show the same gap (s_axi_awuser[13] fell
# from 20.0 ps at this stage to -4.6 ps routed, trial repair-1). The layout
# times their hold against a minimum input delay LAYOUT_PORT_HOLD_MARGIN (ps)
# below the constraints' zero, which the written constraints carry on. Only
# the paths from these ports get the margin.
if {[info exists ::env(LAYOUT_PORT_HOLD_MARGIN)] && $::env(LAYOUT_PORT_HOLD_MARGIN) ne ""} {
  set core_inputs [get_ports -filter "direction == input" {s_axi_* m_axi_* tlb_* page_*}]
  set_input_delay {*}$core_outside -min [expr {-$::env(LAYOUT_PORT_HOLD_MARGIN)}] $core_inputs
}

# Hold repair may use the kit's delay cells (HOLD_DELAY_CELLS), which the
# platform's list of weak cells bars elsewhere, so that one of them takes the
# place of a string of buffers. Setup is repaired first, without them.
# Setup is repaired to LAYOUT_SETUP_MARGIN (ps) from this stage on, while
# the floorplan stage's SETUP_SLACK_MARGIN stays in the configuration.
set ::env(SETUP_SLACK_MARGIN) $::env(LAYOUT_SETUP_MARGIN)

estimate_parasitics -placement
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  repair_timing_helper -setup
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing_helper -hold
  set_dont_use $::env(HOLD_DELAY_CELLS)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose

# Clock tree summary
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/cts_skew.txt
report_checks -path_delay max -fields {slew cap fanout} > $::env(REPORTS_DIR)/cts_setup_path.txt
report_checks -path_delay min -fields {slew cap fanout} > $::env(REPORTS_DIR)/cts_hold_path.txt
set summary [open $::env(REPORTS_DIR)/cts_summary.txt w]
foreach line [list \
  [format "setup_wns_ps        %10.1f" [sta::worst_slack -max]] \
  [format "setup_tns_ps        %10.1f" [sta::total_negative_slack -max]] \
  [format "hold_wns_ps         %10.1f" [sta::worst_slack -min]] \
  [format "hold_tns_ps         %10.1f" [sta::total_negative_slack -min]] \
  [format "instances           %8d" [llength [[ord::get_db_block] getInsts]]]] {
  puts $summary $line
  puts "cts: $line"
}
close $summary

write_def $::env(RESULTS_DIR)/4_cts.def
