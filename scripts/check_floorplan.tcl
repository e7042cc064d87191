# ============================================================================
# check_floorplan.tcl : floorplan and scan targets on a DEF
# ============================================================================

# Targets of the specification
set target_utilization  62.0
set utilization_margin   1.0
set target_aspect        1.6
set target_chains       16
set top_signal_layer    M7
set power_only_layers   {M8 M9}
set density_limit       70.0
set density_bin         10.0
set macro_orientations  {R0 MY}
set pin_sides {
  s_axi_*     left
  m_axi_*     right
  tlb_*       top
  page_*      top
  csr_*       bottom
  core_clk    bottom
  core_rst_n  bottom
  reg_clk     bottom
  reg_rst_n   bottom
  scan_*      bottom
}

set stage    $::env(CHECK_STAGE)
set failures {}
set notes    {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

proc note {message} {
  puts "      $message"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc flow_setting {name} {
  set config [open $::env(FLOW_CONFIG)]
  set text [read $config]
  close $config
  if {![regexp -line "^(?:override +)?(?:export +)?$name\\s*:?=\\s*(.*?)\\s*$" $text -> value]} {
    fail "setting $name is missing from $::env(FLOW_CONFIG)"
    return ""
  }
  return $value
}

set lef_list [open $::env(LEF_LIST)]
foreach lef [split [string trim [read $lef_list]] \n] {
  read_lef $lef
}
close $lef_list
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "check_floorplan: $stage, [file tail $::env(CHECK_DEF)]"

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_physical {master} {
  return [expr {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set settings_utilization [flow_setting FLOORPLAN_UTILIZATION]
set settings_aspect      [flow_setting FLOORPLAN_ASPECT]
if {$settings_utilization != $target_utilization} {
  fail "FLOORPLAN_UTILIZATION is $settings_utilization, the target is $target_utilization"
}
if {$settings_aspect != $target_aspect} {
  fail "FLOORPLAN_ASPECT is $settings_aspect, the target is $target_aspect"
}

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
note [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
  fail [format "core aspect is %.3f, the target is %.2f" $aspect $target_aspect]
}

set logic_area 0.0
set tap_area   0.0
set macro_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    set tap_area [expr {$tap_area + [area_of $master]}]
  } else {
    set logic_area [expr {$logic_area + [area_of $master]}]
  }
}
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}]
}
set utilization [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]
note [format "cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.2f%% without taps" \
  $logic_area $tap_area $macro_area $utilization]
if {$stage eq "floorplan" && abs($utilization - $target_utilization) > $utilization_margin} {
  fail [format "utilization at the floorplan is %.2f%%, the target is %.0f%%" $utilization $target_utilization]
}

# ----------------------------------------------------------------------------
# Macros: orientation, rows, halos and channels
# ----------------------------------------------------------------------------

set halo_setting [flow_setting MACRO_HALO]
set row_height   [[lindex [$block getRows] 0] getSite]
set row_height   [$row_height getHeight]
if {[llength $macros] != 19} {
  fail "[llength $macros] macros, the design has 19"
}
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {[lsearch -exact $macro_orientations $orientation] < 0} {
    fail "macro $name is turned $orientation, only $macro_orientations are allowed"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set master_name [[$inst getMaster] getName]
  if {$master_name in {fakeram_256x128 fakeram7_256x32} && [$box yMin] - [$core yMin] >= $row_height} {
    fail "bank macro $name is not on the south edge of the core"
  }
  if {$master_name in {fakeram_256x64 fakeram7_256x34} && [$core yMax] - [$box yMax] >= $row_height} {
    fail "tag, link or group macro $name is not on the north edge of the core"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro $name has no halo"
    continue
  }
  foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
    if {[um $side] < $halo_setting} {
      fail "macro $name has a halo of [um $side] um, the setting is $halo_setting um"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Keep-outs: no standard cell inside a macro or its halo. Keep-outs are
# indexed by bin, widened by the widest cell, so that each cell is tested
# against the few near it.
set keep_outs {}
set keep_out_index {}
set halo_dbu  [expr {round($halo_setting * $dbu)}]
set index_bin [expr {round(10.0 * $dbu)}]
set reach     [expr {round(3.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] [$inst getName]]
  lappend keep_outs $keep_out
  lassign $keep_out x0 y0 x1 y1
  for {set column [expr {($x0 - $reach) / $index_bin}]} {$column <= ($x1 + $reach) / $index_bin} {incr column} {
    for {set row [expr {($y0 - $reach) / $index_bin}]} {$row <= ($y1 + $reach) / $index_bin} {incr row} {
      dict lappend keep_out_index "$column $row" $keep_out
    }
  }
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {([$box xMin] + [$box xMax]) / 2 / $index_bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $index_bin}]"
  if {![dict exists $keep_out_index $key]} {
    continue
  }
  foreach keep_out [dict get $keep_out_index $key] {
    lassign $keep_out x0 y0 x1 y1 macro
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      if {$intruders < 5} {
        fail "cell [$inst getName] lies within the keep-out of $macro"
      }
      incr intruders
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie within macro keep-outs"
}

# Channels: every pair of facing macros has a placement blockage between them
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channels 0
foreach west $macros {
  if {[$west getOrient] ne "MY"} {
    continue
  }
  set west_box [$west getBBox]
  set east ""
  foreach candidate $macros {
    set box [$candidate getBBox]
    if {[$box xMin] >= [$west_box xMax] && [$box yMin] < [$west_box yMax] && [$west_box yMin] < [$box yMax]
        && ($east eq "" || [$box xMin] < [[$east getBBox] xMin])} {
      set east $candidate
    }
  }
  if {$east eq "" || [$east getOrient] ne "R0"} {
    fail "macro [$west getName] faces no macro across a channel"
    continue
  }
  set east_box [$east getBBox]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1
    if {$x0 <= [$west_box xMax] && $x1 >= [$east_box xMin] && $y0 <= [$west_box yMin] && $y1 >= [$west_box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "channel between [$west getName] and [$east getName] has no placement blockage"
  }
  incr channels
}
note "[llength $macros] macros, $channels pin channels"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set max_layer [flow_setting MAX_ROUTING_LAYER]
if {$max_layer ne $top_signal_layer} {
  fail "MAX_ROUTING_LAYER is $max_layer, signals stop at $top_signal_layer"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    fail "signal net [$net getName] has special wiring"
    break
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "signal net [$net getName] is routed above $top_signal_layer"
        break
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  foreach layer $power_only_layers {
    set found 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      fail "$net_name has no straps on $layer"
    }
  }
}

if {$stage ne "placed"} {
  puts "check_floorplan: [llength $failures] failures"
  exit [expr {[llength $failures] > 0}]
}

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------

# South pins enter through the widest gap of the bank row.
set bank_row {}
foreach inst $macros {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram7_256x32}} {
    set box [$inst getBBox]
    lappend bank_row [list [$box xMin] [$box xMax]]
  }
}
set bank_row [lsort -integer -index 0 $bank_row]
set gap_x0 0
set gap_x1 0
for {set i 1} {$i < [llength $bank_row]} {incr i} {
  set x0 [lindex $bank_row [expr {$i - 1}] 1]
  set x1 [lindex $bank_row $i 0]
  if {$x1 - $x0 > $gap_x1 - $gap_x0} {
    set gap_x0 $x0
    set gap_x1 $x1
  }
}

set misplaced 0
set pins_checked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern pattern_side} $pin_sides {
    if {[string match $pattern $name]} {
      set side $pattern_side
      break
    }
  }
  if {$side eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMin] == [$box xMax]} {
    fail "port $name is not placed"
    continue
  }
  set on_side [dict create \
    left   [expr {[$box xMin] == [$die xMin]}] \
    right  [expr {[$box xMax] == [$die xMax]}] \
    top    [expr {[$box yMax] == [$die yMax]}] \
    bottom [expr {[$box yMin] == [$die yMin] && ([$box xMin] + [$box xMax]) / 2 > $gap_x0
                && ([$box xMin] + [$box xMax]) / 2 < $gap_x1}]]
  if {![dict get $on_side $side]} {
    if {$misplaced < 10} {
      fail [format "port %s at (%.2f, %.2f) is off its %s edge" $name \
        [um [$box xMin]] [um [$box yMin]] $side]
    }
    incr misplaced
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$layer in $power_only_layers} {
        fail "port $name has a pin on $layer, which carries power only"
      }
    }
  }
  incr pins_checked
}
if {$misplaced > 10} {
  fail "$misplaced ports in all are off their edges"
}
note "$pins_checked ports on their edges"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Synchronizers are sync_cell instances, whose first flop is first_stage.

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Scan inputs and scan outputs reached from a net through buffers and inverters
proc scan_loads {net} {
  set reached {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [list flop $inst]
      } elseif {[is_repeater $inst]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $reached
}

# Clock of a flop: its clock pin traced back through repeaters and gates,
# remembered per net because a clock net has thousands of pins
set clock_of_net {}
proc clock_root {inst} {
  return [net_clock [[$inst findITerm CLK] getNet] 0]
}

proc net_clock {net depth} {
  global clock_of_net
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set name [$net getName]
  if {[dict exists $clock_of_net $name]} {
    return [dict get $clock_of_net $name]
  }
  set root "undriven"
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq "undriven"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set root [[$driver getMaster] getName]
        if {$depth < 64 && [$driver findITerm $input] ne "NULL"} {
          set root [net_clock [[$driver findITerm $input] getNet] [expr {$depth + 1}]]
        }
        break
      }
    }
  }
  dict set clock_of_net $name $root
  return $root
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops sequential cells are not scan flops"
}

set chain_setting [flow_setting SCAN_CHAINS]
if {$chain_setting != $target_chains} {
  fail "SCAN_CHAINS is $chain_setting, the target is $target_chains"
}

set on_chain {}
set chains 0
for {set index 0} {$index < $target_chains} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL"} {
    fail "no port scan_in\[$index\]"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set clocks {}
  set ended 0
  set previous ""
  while {!$ended} {
    set reached [scan_loads $net]
    set flops {}
    set ports {}
    foreach item $reached {
      lassign $item kind object
      if {$kind eq "flop"} { lappend flops $object } else { lappend ports $object }
    }
    if {[llength $flops] == 0 && $ports eq [list "scan_out\[$index\]"]} {
      set ended 1
    } elseif {[llength $flops] == 1 && [llength $ports] == 0} {
      set flop [lindex $flops 0]
      if {[dict exists $on_chain $flop]} {
        fail "chain $index comes back to [$flop getName]"
        break
      }
      dict set on_chain $flop $index
      dict set clocks [clock_root $flop] 1
      incr length
      if {[regexp {^(.*)\.first_stage} $previous -> synchronizer]
          && ![string match "$synchronizer.*" [$flop getName]]} {
        fail "chain $index leaves synchronizer $synchronizer after its first stage"
      }
      set previous [$flop getName]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $index stops at [$flop getName], whose output is open"
        break
      }
    } else {
      fail "chain $index forks or stops after $length flops ([llength $flops] scan inputs, ports: $ports)"
      break
    }
  }
  if {$ended && [string match *.first_stage* $previous]} {
    fail "chain $index ends on the first stage of a synchronizer, $previous"
  }
  if {$ended} {
    incr chains
    note [format "chain %2d  %5d flops  %s" $index $length [dict keys $clocks]]
    if {[dict size $clocks] != 1} {
      fail "chain $index mixes clocks [dict keys $clocks] without a lockup latch"
    }
    if {$length == 0} {
      fail "chain $index holds no flop"
    }
  }
}
if {$chains != $target_chains} {
  fail "$chains chains trace from scan_in to scan_out, the target is $target_chains"
}
if {[dict size $on_chain] != $scan_flops} {
  fail "[dict size $on_chain] of $scan_flops scan flops are on a chain"
}

# Scan enable reaches every scan flop through a buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set widest 0
set pending [list $enable_net]
set enabled 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enabled
    } elseif {[is_repeater $inst]} {
      lappend pending [[output_iterm $inst] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
note "scan_en reaches $enabled scan flops, widest fanout $widest"
if {$enabled != $scan_flops} {
  fail "scan_en reaches $enabled of $scan_flops scan flops"
}
if {[llength [$enable_net getITerms]] > 4} {
  fail "scan_en drives [llength [$enable_net getITerms]] pins straight from its port, without a buffer tree"
}

# ----------------------------------------------------------------------------
# Local density
# ----------------------------------------------------------------------------

# Free area per bin leaves out macros with their halos and hard blockages.
set bin [expr {round($density_bin * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows    [expr {int(ceil(double([$core dy]) / $bin))}]
set x_origin [$core xMin]
set y_origin [$core yMin]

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

set blocked $keep_outs
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
  }
}

set used {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - $x_origin) / $bin}]
  set row    [expr {(([$box yMin] + [$box yMax]) / 2 - $y_origin) / $bin}]
  dict incr used "$column $row" [expr {[$box getDX] * [$box getDY]}]
}

set peak 0.0
set peak_at ""
set over 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {$x_origin + $column * $bin}]
    set y0 [expr {$y_origin + $row * $bin}]
    set x1 [expr {min($x0 + $bin, [$core xMax])}]
    set y1 [expr {min($y0 + $bin, [$core yMax])}]
    set free [expr {double($x1 - $x0) * ($y1 - $y0) - [covered_area $x0 $y0 $x1 $y1 $blocked]}]
    if {$free < 0.25 * $bin * $bin || ![dict exists $used "$column $row"]} {
      continue
    }
    set density [expr {100.0 * [dict get $used "$column $row"] / $free}]
    if {$density > $peak} {
      set peak $density
      set peak_at [format "(%.0f, %.0f)" [um $x0] [um $y0]]
    }
    if {$density > $density_limit} {
      incr over
    }
  }
}
note [format "peak local density %.1f%% in the %.0f um bin at %s" $peak $density_bin $peak_at]
if {$over > 0} {
  fail [format "%d bins exceed %.0f%% local density, the peak is %.1f%% at %s" $over $density_limit $peak $peak_at]
}

puts "check_floorplan: [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
