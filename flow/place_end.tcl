# ============================================================================
# place_end.tcl : placement summary and placed DEF
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells and areas
set cells      0
set cell_area  0.0
set taps       0
set tap_area   0.0
set macros     0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Setup at the slow corner, at the base period of the constraints and again
# at the final period, which the constraints take from core_period
estimate_parasitics -placement
set slack [sta::worst_slack -max]
set tns   [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/place_setup_ends.txt
report_checks -path_delay max -fields {slew cap fanout} > $::env(REPORTS_DIR)/place_setup_path.txt

set ::env(core_period) $::env(FINAL_CORE_PERIOD)
read_sdc $::env(TIMING_SDC)
set final_slack [sta::worst_slack -max]
set final_tns   [sta::total_negative_slack -max]
report_checks -path_delay max -fields {slew cap fanout} > $::env(REPORTS_DIR)/place_setup_path_final.txt

set summary [open $::env(REPORTS_DIR)/place_summary.txt w]
foreach line [list \
  [format "placed_cells        %8d" $cells] \
  [format "cell_area_um2       %10.1f" $cell_area] \
  [format "tap_cells           %8d" $taps] \
  [format "macros              %8d" $macros] \
  [format "macro_area_um2      %10.1f" $macro_area] \
  [format "core_area_um2       %10.1f" $core_area] \
  [format "utilization_pct     %10.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
  [format "setup_wns_ps        %10.1f" $slack] \
  [format "setup_tns_ps        %10.1f" $tns] \
  [format "final_period_ps     %10.1f" $::env(FINAL_CORE_PERIOD)] \
  [format "final_setup_wns_ps  %10.1f" $final_slack] \
  [format "final_setup_tns_ps  %10.1f" $final_tns]] {
  puts $summary $line
  puts "placement: $line"
}
close $summary

write_def $::env(RESULTS_DIR)/3_place.def

# Netlist with the scan chains, for equivalence checking
write_verilog $::env(RESULTS_DIR)/3_place.v
