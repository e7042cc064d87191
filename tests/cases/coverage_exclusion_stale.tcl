# ============================================================================
# coverage_exclusion_stale.tcl : an exclusion that matches no point
# ============================================================================
# expect: matches nothing

foreach path [glob -directory $::env(CASE_INPUT) *.dat] {
  file copy $path $::env(CASE_OUTPUT)
}

file copy $::env(CASE_EXCLUSIONS) [file join $::env(CASE_OUTPUT) exclusions.txt]
set handle [open [file join $::env(CASE_OUTPUT) exclusions.txt] a]
puts $handle "rtl/egress.sv | else | no such text in the egress | left over from an older egress"
close $handle
