# ============================================================================
# outline.tcl : core and die outline, frozen or from the synthesized area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# Scan twin of a plain flop, same drive and Vt
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return ""
  }
  return "SDF${edge}x${drive}${suffix}"
}

# Areas
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

puts [format "outline: cells %.1f um2 (%d flops at scan area), macros %.1f um2" \
  $cell_area $flop_count $macro_area]

# A frozen outline is kept as it is; the utilization it gives is reported
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  lassign $::env(CORE_AREA) cx0 cy0 cx1 cy1
  puts [format "outline: frozen at die %s, core %s, utilization %.2f%%" \
    $::env(DIE_AREA) $::env(CORE_AREA) \
    [expr {100.0 * ($cell_area + $macro_area) / (($cx1 - $cx0) * ($cy1 - $cy0))}]]
  return
}

# Outline
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set margin      $::env(FLOORPLAN_MARGIN)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set rows        [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: core %.3f x %.3f um (%d rows), utilization %.2f%%" \
  $core_width $core_height $rows [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
