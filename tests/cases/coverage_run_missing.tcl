# ============================================================================
# coverage_run_missing.tcl : one run's data left out
# ============================================================================
# expect: no coverage data for run test=limits

foreach path [glob -directory $::env(CASE_INPUT) *.dat] {
  if {[file tail $path] ne "test=limits.dat"} {
    file copy $path $::env(CASE_OUTPUT)
  }
}
