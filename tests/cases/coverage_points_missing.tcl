# ============================================================================
# coverage_points_missing.tcl : one run without the egress points
# ============================================================================
# expect: points in the design's files and run

foreach path [glob -directory $::env(CASE_INPUT) *.dat] {
  file copy $path $::env(CASE_OUTPUT)
}

set path   [file join $::env(CASE_OUTPUT) test=reset_core.dat]
set handle [open $path]
fconfigure $handle -translation binary
set records [split [read $handle] \n]
close $handle

set handle [open $path w]
fconfigure $handle -translation binary
puts -nonewline $handle [join [lsearch -all -inline -not $records "*\x01f\x02rtl/egress.sv\x01*"] \n]
close $handle
