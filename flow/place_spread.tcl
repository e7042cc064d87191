# ============================================================================
# place_spread.tcl : padding for cells in crowded bins
# ============================================================================

# Repair grows the logic where the release loop meets the tag and link pins,
# and legalization alone leaves those bins well over the 70% limit. Cells in
# bins over the spread threshold get a site of padding on each side, so the
# detailed placer moves some of them a few microns into emptier bins.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set bin       [expr {round($::env(DENSITY_BIN) * $dbu)}]
set threshold [expr {$::env(SPREAD_DENSITY) / 100.0}]
set halo      [expr {round($::env(MACRO_HALO) * $dbu)}]

# Area of the union of rectangles {x0 y0 x1 y1}, clipped to one bin; keep-outs
# of abutting macros overlap, and each point may be taken off only once.
proc covered_area {bx0 by0 bx1 by1 rectangles} {
  set clipped {}
  set xs [list $bx0 $bx1]
  set ys [list $by0 $by1]
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set x0 [expr {max($x0, $bx0)}]
    set y0 [expr {max($y0, $by0)}]
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  if {[llength $clipped] == 0} {
    return 0.0
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set xa [lindex $xs [expr {$i - 1}]]
    set xb [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set ya [lindex $ys [expr {$j - 1}]]
      set yb [lindex $ys $j]
      foreach rectangle $clipped {
        lassign $rectangle x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Cell area and members by bin
set used    {}
set members {}
set keep_outs {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  set key "[expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}] [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]"
  dict incr used $key [expr {[$box getDX] * [$box getDY]}]
  if {![$inst isFixed]} {
    dict lappend members $key $inst
  }
}

# Crowded bins
set padded {}
set crowded 0
dict for {key area} $used {
  lassign $key column row
  set x0 [expr {[$core xMin] + $column * $bin}]
  set y0 [expr {[$core yMin] + $row * $bin}]
  set x1 [expr {min($x0 + $bin, [$core xMax])}]
  set y1 [expr {min($y0 + $bin, [$core yMax])}]
  set free [expr {double($x1 - $x0) * ($y1 - $y0) - [covered_area $x0 $y0 $x1 $y1 $keep_outs]}]
  if {$free < 0.25 * $bin * $bin || $area / $free <= $threshold || ![dict exists $members $key]} {
    continue
  }
  incr crowded
  foreach inst [dict get $members $key] {
    lappend padded [$inst getName]
  }
}
if {[llength $padded] > 0} {
  set_placement_padding -instances [get_cells $padded] -left 2 -right 2
}
puts "spread: [llength $padded] cells padded in $crowded bins over $::env(SPREAD_DENSITY)%"
