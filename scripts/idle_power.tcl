# ============================================================================
# idle_power.tcl : idle against full-load standard-cell power
# ============================================================================

# Runs in openroad with POWER_DEF, POWER_FULL_VCD, POWER_IDLE_VCD and
# optionally POWER_SPEF set.
set platform   $::env(FLOW_HOME)/platforms/asap7
set scope      fault_stall_queue_tb/dut
set limit_pct  14.0
set plan_pct   12.0
set min_annotated_pct 95.0

proc fail {message} {
  puts "IDLE POWER FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "input $path is missing"
  }
  return $path
}

foreach name {POWER_DEF POWER_FULL_VCD POWER_IDLE_VCD} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set def      [need_file $::env(POWER_DEF)]
set full_vcd [need_file $::env(POWER_FULL_VCD)]
set idle_vcd [need_file $::env(POWER_IDLE_VCD)]
set spef     [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

# ----------------------------------------------------------------------------
# Libraries at the typical corner
# ----------------------------------------------------------------------------

# The kit's libraries come first, since the first sets the time unit.
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one TT library of $group $vt, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_256x34} {
  lappend libraries [need_file $platform/lib/NLDM/$macro.lib]
}
foreach library $libraries {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_256x34} {
  read_lef [need_file $platform/lef/$macro.lef]
}
read_def $def
read_sdc [need_file constraints/func.sdc]

# Extracted parasitics where the layout has them, else wires estimated
# from placement
if {$spef ne ""} {
  read_spef [need_file $spef]
  set wires "extracted ([file tail $spef])"
} else {
  source [need_file $platform/setRC.tcl]
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

set core_period [expr {[get_property [get_clocks core_clk] period] * 1e-12}]

set gated_clock_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
  lappend gated_clock_pins [get_pins -of_objects $cell -filter "direction == output"]
}
if {![llength $gated_clock_pins]} {
  fail "the netlist has no clock gates"
}
puts "clock gates: [llength $gated_clock_pins]"

# Window length and clock cycles, read from the VCD itself
proc vcd_seconds {vcd} {
  set first [exec grep -m 1 {^#} $vcd]
  set last  [lindex [split [string trim [exec tail -c 65536 $vcd | grep {^#}]] "\n"] end]
  set scale [exec grep -m 1 -A 1 {\$timescale} $vcd]
  if {![regexp {(\d+)\s*(s|ms|us|ns|ps|fs)} $scale -> count unit]} {
    fail "$vcd has no timescale"
  }
  set unit_seconds [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
  return [expr {([string range $last 1 end] - [string range $first 1 end]) * $count * $unit_seconds}]
}

proc vcd_clock_cycles {vcd} {
  set code [exec awk {/\$scope module dut / { inside = 1 } inside && $1 == "$var" && $5 == "core_clk" { print $4; exit }} $vcd]
  if {$code eq ""} {
    fail "$vcd holds no core_clk of the netlist"
  }
  # grep exits 1 when it counts nothing, which is a count of zero here.
  catch {exec grep -c -x -F -e "0$code" -e "1$code" $vcd} changes
  set changes [lindex [split $changes "\n"] 0]
  if {![string is integer -strict $changes]} {
    fail "cannot count the clock changes in $vcd"
  }
  return [expr {max(0, $changes - 1) / 2.0}]
}

proc annotated_pct {} {
  with_output_to_variable text { report_activity_annotation }
  set annotated -1
  set unannotated -1
  regexp -line {^vcd\s+(\d+)} $text -> annotated
  regexp -line {^unannotated\s+(\d+)} $text -> unannotated
  if {$annotated < 0 || $unannotated < 0 || $annotated + $unannotated == 0} {
    fail "no annotation summary in:\n$text"
  }
  return [expr {100.0 * $annotated / ($annotated + $unannotated)}]
}

proc window_power {label vcd} {
  global scope core_period min_annotated_pct gated_clock_pins
  read_vcd -scope $scope $vcd

  set annotated [annotated_pct]
  if {$annotated < $min_annotated_pct} {
    fail [format "%s window: the simulation annotates %.1f%% of the pins, under %.0f%%" $label $annotated $min_annotated_pct]
  }

  # Gated clocks take their activity from the simulation, not from the
  # clock's period.
  set estimated 0
  foreach pin $gated_clock_pins {
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      incr estimated
    }
  }
  if {$estimated > 0} {
    fail "$label window: $estimated of [llength $gated_clock_pins] clock gate outputs have no simulated activity"
  }

  set power [sta::design_power [sta::cmd_scene]]
  if {[llength $power] != 24} {
    fail "$label window: unexpected power result '$power'"
  }
  set total [lindex $power 3]
  set macro [lindex $power 19]
  set pad   [lindex $power 23]
  foreach value [list $total $macro $pad] {
    if {![string is double -strict $value] || [string match -nocase *nan* $value]} {
      fail "$label window: power is not a number ($value)"
    }
  }
  set cells [expr {$total - $macro - $pad}]

  with_output_to_variable report { report_power -digits 4 }
  puts "----- $label window -----"
  puts $report
  puts [format "%-10s cells %9.4f mW   macros %9.4f mW   annotated %5.1f%%" \
    $label [expr {$cells * 1e3}] [expr {$macro * 1e3}] $annotated]
  return [list $cells $macro]
}

# Both windows are checked before the longer power runs.
proc check_window {label vcd} {
  global core_period
  set seconds [vcd_seconds $vcd]
  set cycles [vcd_clock_cycles $vcd]
  set expected [expr {$seconds / $core_period}]
  if {$expected < 1.0 || abs($cycles / $expected - 1.0) > 0.01} {
    fail [format "%s window: core_clk toggles %.3f times a period, not twice" $label \
      [expr {$expected > 0.0 ? 2.0 * $cycles / $expected : 0.0}]]
  }
  puts [format "%-10s %.1f ns, %.0f clock cycles" $label [expr {$seconds * 1e9}] $cycles]
}

check_window full $full_vcd
check_window idle $idle_vcd
puts "parasitics: $wires"
lassign [window_power full $full_vcd] full_cells full_macro
lassign [window_power idle $idle_vcd] idle_cells idle_macro

if {$full_cells <= 0.0} {
  fail "full-load cell power is not positive"
}
set ratio [expr {100.0 * $idle_cells / $full_cells}]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts ""
puts [format "%-28s %10s" "Window" "Cells (mW)"]
puts [format "%-28s %10.4f" "Sustained workload" [expr {$full_cells * 1e3}]]
puts [format "%-28s %10.4f" "Idle" [expr {$idle_cells * 1e3}]]
puts [format "%-28s %9.2f%%" "Idle over full load" $ratio]
puts [format "%-28s %9.1f%%  %s" "Plan's base target" $plan_pct [expr {$ratio <= $plan_pct ? "met" : "missed"}]]
puts [format "%-28s %9.1f%%  %s" "Specification's limit" $limit_pct [expr {$ratio <= $limit_pct ? "met" : "missed"}]]

if {$ratio <= $limit_pct} {
  puts [format "IDLE POWER PASS %.1f%% (limit %.0f%%)" $ratio $limit_pct]
} else {
  puts [format "IDLE POWER FAIL %.1f%% (limit %.0f%%)" $ratio $limit_pct]
  exit 1
}
