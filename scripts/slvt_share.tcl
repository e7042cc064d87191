# ============================================================================
# slvt_share.tcl : SLVT share of the standard cells
# ============================================================================

set share_limit 35.0
set base_aim    25.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return ""
  }
  return $::env($name)
}

set def_file     [setting DEF]
set netlist_file [setting NETLIST]
set lef_list     [setting LEF_LIST]
if {($def_file eq "") == ($netlist_file eq "")} {
  error "slvt_share: give exactly one of DEF and NETLIST"
}
foreach file [list $lef_list $def_file $netlist_file] {
  if {$file ne "" && ![file readable $file]} {
    error "slvt_share: cannot read $file"
  }
}

set lef_channel [open $lef_list]
foreach lef [split [string trim [read $lef_channel]] \n] {
  read_lef $lef
}
close $lef_channel

if {$def_file ne ""} {
  read_def $def_file
  set source_file $def_file
} else {
  read_verilog $netlist_file
  link_design [expr {[setting TOP] ne "" ? [setting TOP] : "fault_stall_queue"}]
  set source_file $netlist_file
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count by threshold voltage
# ----------------------------------------------------------------------------

# Macros, tap cells, fill and decap cells are left out by their LEF class.
# ASAP7 gives its decap cells the class CORE SPACER, as it does its fill.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set areas  [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set left_out [dict create macro 0 tap 0 fill 0]
set unknown {}
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  switch -- [$master getType] {
    BLOCK - BLOCK_BLACKBOX - BLOCK_SOFT - PAD - PAD_INPUT - PAD_OUTPUT - PAD_INOUT - PAD_POWER - PAD_SPACER - PAD_AREAIO {
      dict incr left_out macro
      continue
    }
    CORE_WELLTAP - ENDCAP - ENDCAP_PRE - ENDCAP_POST - ENDCAP_TOPLEFT - ENDCAP_TOPRIGHT - ENDCAP_BOTTOMLEFT - ENDCAP_BOTTOMRIGHT {
      dict incr left_out tap
      continue
    }
    CORE_SPACER - CORE_ANTENNACELL {
      dict incr left_out fill
      continue
    }
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  set vt [dict get {L LVT R RVT SL SLVT} $suffix]
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total      [tcl::mathop::+ {*}[dict values $counts]]
set total_area [tcl::mathop::+ {*}[dict values $areas]]
puts "slvt_share: [file tail $source_file]"
puts [format "  %-6s %8s %8s %12s %8s" Vt Cells Share "Area (um2)" Share]
foreach vt {LVT RVT SLVT} {
  set count [dict get $counts $vt]
  set area  [dict get $areas $vt]
  puts [format "  %-6s %8d %7.2f%% %12.1f %7.2f%%" $vt $count \
    [expr {$total ? 100.0 * $count / $total : 0.0}] $area [expr {$total_area > 0 ? 100.0 * $area / $total_area : 0.0}]]
}
puts [format "  %-6s %8d %8s %12.1f" Total $total "" $total_area]
puts [format "  left out: %d macros, %d tap cells, %d fill and decap cells" \
  [dict get $left_out macro] [dict get $left_out tap] [dict get $left_out fill]]

set failures {}
foreach cell [lrange $unknown 0 4] {
  lappend failures "cell $cell has no ASAP7 threshold-voltage suffix"
}
if {[llength $unknown] > 5} {
  lappend failures "[llength $unknown] cells in all have no ASAP7 threshold-voltage suffix"
}
if {$total == 0} {
  lappend failures "no standard cells to count"
  set share 0.0
} else {
  set share [expr {100.0 * [dict get $counts SLVT] / $total}]
}

puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$total > 0 && $share > $share_limit} {
  lappend failures [format "SLVT share %.2f%% is over the limit of %.0f%%" $share $share_limit]
}
if {$total > 0} {
  puts [format "  limit %.0f%%: %s, base aim under %.0f%%: %s" $share_limit \
    [expr {$share <= $share_limit ? "met" : "missed"}] $base_aim [expr {$share < $base_aim ? "met" : "missed"}]]
}

foreach failure $failures {
  puts "FAIL  $failure"
}
puts "slvt_share: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
