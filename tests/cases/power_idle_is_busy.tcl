# ============================================================================
# power_idle_is_busy.tcl : idle window replaced by the sustained one
# ============================================================================
# expect: IDLE POWER FAIL 100.0%

# Usage: tclsh power_idle_is_busy.tcl FULL_VCD IDLE_VCD OUTPUT
lassign $argv full_vcd idle_vcd output
file copy -force $full_vcd $output
