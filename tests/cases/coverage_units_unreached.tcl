# ============================================================================
# coverage_units_unreached.tcl : ingress and egress never reached
# ============================================================================
# expect: COVERAGE FAIL lines

foreach path [glob -directory $::env(CASE_INPUT) *.dat] {
  set handle [open $path]
  fconfigure $handle -translation binary
  set records [split [read $handle] \n]
  close $handle

  set output {}
  foreach record $records {
    if {[regexp "\x01f\x02rtl/(ingress|egress)\\.sv\x01" $record]} {
      regsub {' [0-9]+$} $record {' 0} record
    }
    lappend output $record
  }

  set handle [open [file join $::env(CASE_OUTPUT) [file tail $path]] w]
  fconfigure $handle -translation binary
  puts -nonewline $handle [join $output \n]
  close $handle
}
