#!/usr/bin/env tclsh
# ============================================================================
# coverage_report.tcl : merge testbench coverage and judge it
# ============================================================================

set usage "coverage_report.tcl -data DIR -runs NAMES -files FILES \[-exclusions FILE\] \[-threshold PCT\] \[-uncovered FILE\]"

set options(-data)       ""
set options(-runs)       {}
set options(-files)      {}
set options(-exclusions) ""
set options(-threshold)  90.0
set options(-uncovered)  ""

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

proc give_up {message} {
  puts "error: $message"
  puts "COVERAGE FAIL cannot judge"
  exit 1
}

# one decimal, rounded down, so that a figure below the threshold never
# prints as equal to it
proc percent {covered total} {
  if {$total == 0} {
    return 100.0
  }
  return [expr {floor(1000.0 * $covered / $total) / 10.0}]
}

if {[llength $argv] % 2 != 0} {
  give_up "usage: $usage"
}
foreach {name value} $argv {
  if {![info exists options($name)]} {
    give_up "unknown option $name; usage: $usage"
  }
  set options($name) $value
}
if {$options(-data) eq "" || [llength $options(-runs)] == 0 || [llength $options(-files)] == 0} {
  give_up "usage: $usage"
}
if {![string is double -strict $options(-threshold)]} {
  give_up "threshold $options(-threshold) is not a number"
}

set point_kinds  {block if elsif else case cond_then cond_else}
set branch_kinds {if elsif else case cond_then cond_else}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

foreach file $options(-files) {
  if {![file readable $file]} {
    give_up "source $file cannot be read"
  }
  set handle [open $file]
  set source($file) [split [read $handle] \n]
  close $handle
}

proc source_text {file line} {
  global source
  return [string trim [lindex $source($file) [expr {$line - 1}]]]
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Points of one run are summed into count(key), where key is file, line,
# column and kind. The line ranges of a key are kept in span(key).
foreach run $options(-runs) {
  set path [file join $options(-data) $run.dat]
  if {![file exists $path]} {
    give_up "no coverage data for run $run ($path)"
  }
  set handle [open $path]
  fconfigure $handle -translation lf -encoding binary
  set text [read $handle]
  close $handle

  set number 0
  set design_points 0
  set header 0
  foreach record [split $text \n] {
    incr number
    if {$record eq ""} {
      continue
    }
    if {[string index $record 0] eq "#"} {
      if {[string match "# SystemC::Coverage-*" $record]} {
        set header 1
      }
      continue
    }
    if {![regexp {^C '(.*)' ([0-9]+)$} $record -> fields hits]} {
      give_up "line $number of $path cannot be parsed"
    }
    array unset point
    foreach field [split $fields \x01] {
      if {$field eq ""} {
        continue
      }
      set pair [split $field \x02]
      if {[llength $pair] != 2} {
        give_up "line $number of $path has a field that cannot be parsed"
      }
      set point([lindex $pair 0]) [lindex $pair 1]
    }
    foreach field {f l n o t} {
      if {![info exists point($field)]} {
        give_up "line $number of $path has no field $field"
      }
    }
    if {$point(t) ni {line branch}} {
      give_up "line $number of $path is a point of type $point(t), which is not judged"
    }
    if {![info exists source($point(f))]} {
      continue
    }
    if {$point(o) ni $point_kinds} {
      give_up "line $number of $path has a point of unknown kind $point(o)"
    }
    incr design_points
    set key [list $point(f) $point(l) $point(n) $point(o)]
    if {![info exists count($key)]} {
      set count($key) 0
      set span($key) {}
    }
    incr count($key) $hits
    if {[info exists point(S)]} {
      foreach range [split $point(S) ,] {
        if {![regexp {^([0-9]+)(?:-([0-9]+))?$} $range -> first last]} {
          give_up "line $number of $path has a line range $point(S) that cannot be parsed"
        }
        if {$last eq ""} {
          set last $first
        }
        for {set line $first} {$line <= $last} {incr line} {
          if {$line ni $span($key)} {
            lappend span($key) $line
          }
        }
      }
    }
  }
  if {!$header} {
    give_up "$path has no coverage header"
  }
  if {$design_points == 0} {
    give_up "run $run has no points in the design's files"
  }
  lappend run_points $run $design_points
}

# Every run comes from one build, so a run with fewer points was cut short.
foreach {run points} $run_points {
  if {$points != [lindex $run_points 1]} {
    give_up "run $run has $points points in the design's files and run [lindex $run_points 0] has [lindex $run_points 1]"
  }
}

# ----------------------------------------------------------------------------
# Exclusions
# ----------------------------------------------------------------------------

# One exclusion a line: file | kind | text of the source line | reason. The
# kind is a point kind or *, and the text must be part of the line that the
# point starts on. Every exclusion must take out at least one point.
set exclusion_count 0
if {$options(-exclusions) ne ""} {
  if {![file readable $options(-exclusions)]} {
    give_up "exclusions $options(-exclusions) cannot be read"
  }
  set handle [open $options(-exclusions)]
  set number 0
  foreach record [split [read $handle] \n] {
    incr number
    if {[string trim $record] eq "" || [string index [string trim $record] 0] eq "#"} {
      continue
    }
    set parts {}
    foreach part [split [string map [list " | " \x00] $record] \x00] {
      lappend parts [string trim $part]
    }
    if {[llength $parts] != 4 || [lindex $parts 3] eq ""} {
      give_up "exclusion on line $number needs file | kind | text | reason"
    }
    lassign $parts file kind text reason
    if {![info exists source($file)]} {
      give_up "exclusion on line $number names $file, which is not a design file"
    }
    set matched 0
    foreach key [array names count] {
      lassign $key point_file point_line column point_kind
      if {$point_file ne $file || ($kind ne "*" && $kind ne $point_kind)} {
        continue
      }
      if {[string first $text [source_text $point_file $point_line]] < 0} {
        continue
      }
      set excluded($key) $reason
      incr matched
    }
    if {$matched == 0} {
      give_up "exclusion on line $number ($file, $kind, '$text') matches nothing"
    }
    incr exclusion_count
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Lines and branches
# ----------------------------------------------------------------------------

# A point is one block or one branch arm, named by file, line, column and
# kind, with its instances and parameter sets merged, so a module counts
# once. A source line counts when some point names it, and is covered when
# one of those points was reached.

foreach file $options(-files) {
  set lines_total($file) 0
  set lines_hit($file) 0
  set branches_total($file) 0
  set branches_hit($file) 0
  set excluded_points($file) 0
}

set uncovered {}
foreach key [lsort -dictionary [array names count]] {
  lassign $key file line column kind
  if {[info exists excluded($key)]} {
    incr excluded_points($file)
    continue
  }
  foreach named_line $span($key) {
    set line_key [list $file $named_line]
    if {![info exists line_reached($line_key)]} {
      set line_reached($line_key) 0
    }
    if {$count($key) > 0} {
      set line_reached($line_key) 1
    }
  }
  if {$kind in $branch_kinds} {
    incr branches_total($file)
    if {$count($key) > 0} {
      incr branches_hit($file)
    }
  }
  if {$count($key) == 0} {
    lappend uncovered [format "%s:%d %s | %s" $file $line $kind [source_text $file $line]]
  }
}

foreach line_key [array names line_reached] {
  set file [lindex $line_key 0]
  incr lines_total($file)
  incr lines_hit($file) $line_reached($line_key)
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Runs merged, with their points in the design's files:"
foreach {run points} $run_points {
  puts [format "  %-44s %6d" $run $points]
}
puts ""
puts [format "%-28s %13s %8s %13s %8s %9s" File Lines % Branches % Excluded]
set all_lines 0
set all_lines_hit 0
set all_branches 0
set all_branches_hit 0
foreach file [lsort $options(-files)] {
  if {$lines_total($file) == 0 && $branches_total($file) == 0} {
    puts [format "%-28s %13s %8s %13s %8s %9d" [file tail $file] - - - - $excluded_points($file)]
    continue
  }
  puts [format "%-28s %6d/%-6d %7.1f%% %6d/%-6d %7.1f%% %9d" [file tail $file] \
    $lines_hit($file) $lines_total($file) [percent $lines_hit($file) $lines_total($file)] \
    $branches_hit($file) $branches_total($file) [percent $branches_hit($file) $branches_total($file)] \
    $excluded_points($file)]
  incr all_lines $lines_total($file)
  incr all_lines_hit $lines_hit($file)
  incr all_branches $branches_total($file)
  incr all_branches_hit $branches_hit($file)
}
set line_pct   [percent $all_lines_hit $all_lines]
set branch_pct [percent $all_branches_hit $all_branches]
puts [format "%-28s %6d/%-6d %7.1f%% %6d/%-6d %7.1f%% %9d" Total \
  $all_lines_hit $all_lines $line_pct $all_branches_hit $all_branches $branch_pct \
  [array size excluded]]
puts ""
puts "[llength $uncovered] points not reached, $exclusion_count exclusions taking out [array size excluded] points"

if {$options(-uncovered) ne ""} {
  set handle [open $options(-uncovered) w]
  puts $handle [join $uncovered \n]
  close $handle
  puts "Points not reached are listed in $options(-uncovered)"
}

if {$all_lines == 0 || $all_branches == 0} {
  give_up "no lines or no branches of the design were found"
}
set threshold $options(-threshold)
if {1000.0 * $all_lines_hit >= 10.0 * $threshold * $all_lines &&
    1000.0 * $all_branches_hit >= 10.0 * $threshold * $all_branches} {
  puts [format "COVERAGE PASS lines %.1f%% branches %.1f%%" $line_pct $branch_pct]
  exit 0
}
puts [format "COVERAGE FAIL lines %.1f%% branches %.1f%% (%.1f%% needed)" $line_pct $branch_pct $threshold]
exit 1
