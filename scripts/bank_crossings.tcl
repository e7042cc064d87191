# ============================================================================
# bank_crossings.tcl : nets crossing each SRAM of the bank row
# ============================================================================

set lef_list [open $::env(LEF_LIST)]
foreach lef [split [string trim [read $lef_list]] \n] {
  read_lef $lef
}
close $lef_list
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Bank row macros
set row_macros {}
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin]} continue
  lappend row_macros $inst
  set row_top [expr {max($row_top, [$box yMax])}]
}
if {[llength $row_macros] == 0} {
  puts "bank crossings: FAIL, no macro stands on the core's south edge"
  exit 1
}

# Pin positions of every signal net
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend nets $points
}

# A net crosses a macro's column when it has pins on both sides of it and
# none above the row, so that it has to pass over the macro on M6.
set tech  [[ord::get_db] getTech]
set pitch [[$tech findLayer M6] getPitch]
puts [format "%-58s %8s %8s %8s" macro x_um crossing m6_tracks]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_macros] {
  set box [$inst getBBox]
  set crossing 0
  foreach points $nets {
    set west 0
    set east 0
    set high 0
    foreach point $points {
      lassign $point x y
      if {$y > $row_top} { set high 1; break }
      if {$x < [$box xMin]} { set west 1 }
      if {$x > [$box xMax]} { set east 1 }
    }
    if {$west && $east && !$high} { incr crossing }
  }
  puts [format "%-58s %8.2f %8d %8d" [$inst getName] [expr {double([$box xMin]) / $dbu}] $crossing \
    [expr {([$box yMax] - [$box yMin]) / $pitch}]]
}
