# ============================================================================
# coverage_data_cut.tcl : one run's data cut off inside a record
# ============================================================================
# expect: cannot be parsed

foreach path [glob -directory $::env(CASE_INPUT) *.dat] {
  file copy $path $::env(CASE_OUTPUT)
}

set path   [file join $::env(CASE_OUTPUT) test=hazards.dat]
set handle [open $path]
fconfigure $handle -translation binary
set text   [read $handle]
close $handle

set handle [open $path w]
fconfigure $handle -translation binary
set middle [string first \n $text [expr {[string length $text] / 2}]]
puts -nonewline $handle [string range $text 0 [expr {$middle + 12}]]
close $handle
