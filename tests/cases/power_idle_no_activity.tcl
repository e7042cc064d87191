# ============================================================================
# power_idle_no_activity.tcl : idle window in which nothing toggles
# ============================================================================
# expect: core_clk toggles 0.000 times a period

# Usage: tclsh power_idle_no_activity.tcl FULL_VCD IDLE_VCD OUTPUT
#
# The window keeps its declarations, its first values and its length, and
# loses every change after its first time step.
lassign $argv full_vcd idle_vcd output
set input  [open $idle_vcd r]
set result [open $output w]

# Declarations and first values
set steps 0
while {[gets $input line] >= 0} {
  if {[string index $line 0] eq "#"} {
    incr steps
    if {$steps == 2} {
      break
    }
  }
  puts $result $line
}

# Last time step
set last ""
while {[gets $input line] >= 0} {
  if {[string index $line 0] eq "#"} {
    set last $line
  }
}
close $input
if {$last eq ""} {
  puts stderr "$idle_vcd has fewer than three time steps"
  exit 1
}
puts $result $last
close $result
