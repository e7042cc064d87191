# ============================================================================
# floorplan_util.tcl : starting and final utilization of the layout
# ============================================================================

# Rounding the outline up to whole rows and sites takes less than 0.1 points
# off the target. The rest of the tolerance covers small netlist changes under
# a frozen outline.
set target_utilization 62.0
set tolerance           0.5

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "floorplan_util: $name is not set"
  }
  if {![file readable $::env($name)]} {
    error "floorplan_util: cannot read $::env($name) ($name)"
  }
  return $::env($name)
}

set netlist_file   [setting NETLIST]
set floorplan_file [setting DEF]
set final_file     [setting FINAL_DEF]

set lef_channel [open [setting LEF_LIST]]
foreach lef [split [string trim [read $lef_channel]] \n] {
  read_lef $lef
}
close $lef_channel

set db [ord::get_db]

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP}}]
}

proc is_fill {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}}]
}

# Scan twin of a plain flop, same drive and Vt
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
    return "SDF${edge}x${drive}${suffix}"
  }
  return ""
}

# Area of the union of boxes {x0 y0 x1 y1}, clipped to a window. Halos of
# abutting macros overlap, and each point counts once.
proc union_area {window boxes} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set xa [lindex $xs $i-1]
    set xb [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set ya [lindex $ys $j-1]
      set yb [lindex $ys $j]
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Core, macros and cells of the loaded DEF, areas in um2
proc layout_areas {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set result [dict create core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}] \
    cells 0.0 cell_count 0 taps 0.0 fill 0.0 macros 0.0 macro_count 0]
  set keep_outs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set result macros [expr {[dict get $result macros] + [area_um2 $master]}]
      dict incr result macro_count
      set box  [$inst getBBox]
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    } elseif {[is_tap $master]} {
      dict set result taps [expr {[dict get $result taps] + [area_um2 $master]}]
    } elseif {[is_fill $master]} {
      dict set result fill [expr {[dict get $result fill] + [area_um2 $master]}]
    } else {
      dict set result cells [expr {[dict get $result cells] + [area_um2 $master]}]
      dict incr result cell_count
    }
  }
  set window [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  dict set result keep_out [expr {[union_area $window $keep_outs] / $dbu / $dbu}]
  dict set result width  [expr {double([$core dx]) / $dbu}]
  dict set result height [expr {double([$core dy]) / $dbu}]
  return $result
}

proc unload {} {
  odb::dbChip_destroy [[ord::get_db] getChip]
}

set failures {}

# ----------------------------------------------------------------------------
# Netlist cell area at scan area
# ----------------------------------------------------------------------------

read_verilog $netlist_file
link_design [expr {[info exists ::env(TOP)] && $::env(TOP) ne "" ? $::env(TOP) : "fault_stall_queue"}]

set netlist_area  0.0
set netlist_cells 0
set swapped       0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_tap $master] || [is_fill $master]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "floorplan_util: no scan twin $twin for [$inst getName]"
    }
    set master $twin_master
    incr swapped
  }
  set netlist_area [expr {$netlist_area + [area_um2 $master]}]
  incr netlist_cells
}
unload

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

read_def $floorplan_file
set floorplan [layout_areas]
unload

set core_area [dict get $floorplan core]
set macro_area [dict get $floorplan macros]
set starting [expr {100.0 * ($netlist_area + $macro_area) / $core_area}]
set placeable [expr {100.0 * $netlist_area / ($core_area - [dict get $floorplan keep_out])}]

puts "floorplan_util: [file tail $floorplan_file] with [file tail $netlist_file]"
puts [format "  %-34s %10.2f x %.2f um" "Core" [dict get $floorplan width] [dict get $floorplan height]]
puts [format "  %-34s %10.1f um2" "Core area" $core_area]
puts [format "  %-34s %10.1f um2  (%d macros)" "Macro area" $macro_area [dict get $floorplan macro_count]]
puts [format "  %-34s %10.1f um2" "Macros with halos, within the core" [dict get $floorplan keep_out]]
puts [format "  %-34s %10.1f um2  (%d cells, %d flops at scan area)" "Netlist cell area" $netlist_area $netlist_cells $swapped]
puts [format "  %-34s %10.1f um2  (%d cells)" "Floorplan cell area" [dict get $floorplan cells] [dict get $floorplan cell_count]]
puts [format "  %-34s %10.1f um2" "Tap cell area" [dict get $floorplan taps]]
puts [format "  %-34s %9.2f%%  (cells and macros over the core)" "Starting utilization" $starting]
puts [format "  %-34s %9.2f%%  (with the floorplan's own cells)" "" \
  [expr {100.0 * ([dict get $floorplan cells] + $macro_area) / $core_area}]]
puts [format "  %-34s %9.2f%%  (cells over the core outside macros and halos)" "Placeable utilization" $placeable]
puts [format "FIGURE starting_utilization_pct %.2f" $starting]

if {$netlist_cells == 0 || [dict get $floorplan macro_count] == 0} {
  lappend failures "the netlist or the floorplan holds no cells or no macros"
}
if {abs($starting - $target_utilization) > $tolerance} {
  lappend failures [format "starting utilization %.2f%% is off %.0f%% by more than %.1f points" \
    $starting $target_utilization $tolerance]
}

# ----------------------------------------------------------------------------
# Final utilization
# ----------------------------------------------------------------------------

read_def $final_file
set final [layout_areas]

set final_core [dict get $final core]
set final_cells [expr {100.0 * ([dict get $final cells] + [dict get $final macros]) / $final_core}]
set final_taps  [expr {100.0 * ([dict get $final cells] + [dict get $final taps] + [dict get $final macros]) / $final_core}]
puts "floorplan_util: [file tail $final_file]"
puts [format "  %-34s %10.1f um2  (%d cells)" "Cell area" [dict get $final cells] [dict get $final cell_count]]
puts [format "  %-34s %10.1f um2" "Tap cell area" [dict get $final taps]]
puts [format "  %-34s %10.1f um2" "Fill and decap area" [dict get $final fill]]
puts [format "  %-34s %9.2f%%  (cells and macros over the core)" "Final utilization" $final_cells]
puts [format "  %-34s %9.2f%%  (with tap cells)" "" $final_taps]
puts [format "FIGURE final_utilization_pct %.2f" $final_cells]

if {[dict get $final cell_count] == 0} {
  lappend failures "the final layout holds no cells"
}
if {abs($final_core - $core_area) > 0.01} {
  lappend failures [format "the final core is %.1f um2, the floorplan's %.1f um2" $final_core $core_area]
}

foreach failure $failures {
  puts "FAIL  $failure"
}
puts "floorplan_util: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
