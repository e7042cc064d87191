# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set buffer      [$db findMaster $::env(SCAN_BUFFER)]

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops by clock and edge
# ----------------------------------------------------------------------------

set domain_of {}
set domains   {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_scan_flop $inst]} {
      continue
    }
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set domain "[get_name $clock]/$edge"
    if {[dict exists $domain_of $inst] && [dict get $domain_of $inst] ne $domain} {
      utl::error FLW 921 "scan: [$inst getName] is clocked by two clocks"
    }
    dict set domain_of $inst $domain
  }
}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  if {![dict exists $domain_of $inst]} {
    utl::error FLW 922 "scan: [$inst getName] has no clock"
  }
  dict lappend domains [dict get $domain_of $inst] $inst
}

# ----------------------------------------------------------------------------
# Units that must stay in order
# ----------------------------------------------------------------------------

# A flop whose output only feeds the D pin of another flop of its domain,
# directly or through a buffer or inverter (a synchronizer stage, or a plain
# shift register), is followed by that flop in the chain. No chain then ends
# on a synchronizer's first stage, and the first stage drives nothing but its
# second.
proc only_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return "NULL"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

proc direct_follower {inst} {
  set load [only_load [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && $load ne "NULL"} {incr depth} {
    set next [$load getInst]
    if {[is_scan_flop $next]} {
      return [expr {[[$load getMTerm] getName] eq "D" && $next ne $inst ? $next : "NULL"}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} {
      return "NULL"
    }
    set load [only_load [[$next findITerm Y] getNet]]
  }
  return "NULL"
}

set next_of {}
set has_previous {}
dict for {inst domain} $domain_of {
  set follower [direct_follower $inst]
  if {$follower ne "NULL" && [dict get $domain_of $follower] eq $domain
      && ![dict exists $has_previous $follower]} {
    dict set next_of $inst $follower
    dict set has_previous $follower 1
  }
}

proc units_of {flops next_of has_previous} {
  set units {}
  set taken {}
  foreach inst $flops {
    if {[dict exists $has_previous $inst]} {
      continue
    }
    set unit [list $inst]
    dict set taken $inst 1
    while {[dict exists $next_of [lindex $unit end]]} {
      set follower [dict get $next_of [lindex $unit end]]
      if {[dict exists $taken $follower]} {
        break
      }
      lappend unit $follower
      dict set taken $follower 1
    }
    lappend units [concat [centre [lindex $unit 0]] $unit]
  }
  # Rings of direct stages have no head: open each at any flop.
  foreach inst $flops {
    if {![dict exists $taken $inst]} {
      lappend units [concat [centre $inst] $inst]
      dict set taken $inst 1
    }
  }
  return $units
}

# ----------------------------------------------------------------------------
# Chains per domain, in proportion to its flops
# ----------------------------------------------------------------------------

set flop_total 0
dict for {domain flops} $domains {
  incr flop_total [llength $flops]
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 923 "scan: [dict size $domains] clock domains for $chain_count chains"
}
set shares {}
dict for {domain flops} $domains {
  dict set shares $domain [expr {max(1, round(double($chain_count) * [llength $flops] / $flop_total))}]
}
proc share_sum {shares} {
  set sum 0
  dict for {domain share} $shares { incr sum $share }
  return $sum
}
set by_size {}
foreach entry [lsort -integer -decreasing -index 0 [lmap {domain flops} $domains {list [llength $flops] $domain}]] {
  lappend by_size [lindex $entry 1]
}
while {[share_sum $shares] > $chain_count} {
  foreach domain $by_size {
    if {[dict get $shares $domain] > 1} {
      dict incr shares $domain -1
      break
    }
  }
}
while {[share_sum $shares] < $chain_count} {
  dict incr shares [lindex $by_size 0]
}

# ----------------------------------------------------------------------------
# Regions by recursive bisection, flops in bands within each
# ----------------------------------------------------------------------------

proc unit_size {units} {
  set size 0
  foreach unit $units { incr size [expr {[llength $unit] - 2}] }
  return $size
}

proc split_units {units parts} {
  if {$parts == 1} {
    return [list $units]
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $units]

  set first_parts [expr {$parts / 2}]
  set target [expr {double([unit_size $units]) * $first_parts / $parts}]
  set count 0
  set cut 0
  foreach unit $sorted {
    if {$count >= $target} {
      break
    }
    incr count [expr {[llength $unit] - 2}]
    incr cut
  }
  return [concat \
    [split_units [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_units [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Band height comes from the region's area per flop, which keeps the
# serpentine close to the shortest path through evenly spread flops.
proc order_region {units} {
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width  [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set band   [expr {max(1, sqrt(2.0 * $width * $height / max(1, [unit_size $units])))}]
  set y0     [lindex $ys 0]

  set ordered {}
  foreach unit $units {
    set row [expr {int(([lindex $unit 1] - $y0) / $band)}]
    set key [expr {$row % 2 == 0 ? [lindex $unit 0] : -[lindex $unit 0]}]
    lappend ordered [list $row $key $unit]
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    lappend flops {*}[lrange [lindex $entry 2] 2 end]
  }
  return $flops
}

set chains {}
foreach domain $by_size {
  set units [units_of [dict get $domains $domain] $next_of $has_previous]
  set regions [split_units $units [dict get $shares $domain]]
  foreach region $regions {
    lappend chains [list $domain [order_region $region]]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc place_near_port {inst bterm} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set box   [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The RTL ties every scan output low, directly or through buffers. The last
# buffer before the tie takes the chain's tail instead. A port tied directly
# gets a buffer of its own, and a tie that no longer drives anything goes.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc remove_if_unused {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$tie getBTerms]] == 0} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
}

proc connect_scan_output {bterm index tail buffer} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set last_buffer "NULL"
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 924 "scan: [$bterm getName] is undriven"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
      break
    }
    if {![string match BUF* $master_name]} {
      utl::error FLW 925 "scan: [$bterm getName] is driven by [$driver getName], not a tie cell"
    }
    set last_buffer $driver
    set net [[$driver findITerm A] getNet]
  }

  if {$last_buffer ne "NULL"} {
    set input [$last_buffer findITerm A]
    $input disconnect
    $input connect $tail
    remove_if_unused $net
    return $last_buffer
  }

  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
  [$out_buffer findITerm A] connect $tail
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {[llength [$net getBTerms]] == 1 && $loads == 0} {
    odb::dbInst_destroy $driver
    [$out_buffer findITerm Y] connect $net
  } else {
    set own [odb::dbNet_create $block "scan_chain_${index}_tail"]
    $bterm connect $own
    [$out_buffer findITerm Y] connect $own
    remove_if_unused $net
  }
  place_near_port $out_buffer $bterm
  return $out_buffer
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain flops

  set in_port  [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 926 "scan: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  set head [odb::dbNet_create $block "scan_chain_${index}_head"]
  set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$index"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $head
  place_near_port $in_buffer $in_port

  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  connect_scan_output $out_port $index $previous $buffer

  puts $report "chain $index $domain [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts [format "scan: chain %2d  %-16s %6d flops" $index $domain [llength $flops]]
  incr index
}
close $report
