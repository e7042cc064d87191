# ============================================================================
# clock_tree.tcl : insertion delay and skew at port registers and macros
# ============================================================================

proc setting {name {optional 0}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    if {$optional} {
      return ""
    }
    error "clock_tree: $name is not set"
  }
  if {![file readable $::env($name)]} {
    error "clock_tree: cannot read $::env($name) ($name)"
  }
  return $::env($name)
}

set def_file  [setting DEF]
set sdc_file  [setting SDC]
set spef_file [setting SPEF 1]
set platform  $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach view {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeram7_256x34} {
  read_liberty $lib_dir/$view.lib
}

set lef_channel [open [setting LEF_LIST]]
foreach lef [split [string trim [read $lef_channel]] \n] {
  read_lef $lef
}
close $lef_channel
read_def $def_file

# Parasitics come before the constraints, whose port budgets are taken from
# the clock arrivals when the tree is marked as built.
if {$spef_file ne ""} {
  read_spef $spef_file
  set wires "extracted, [file tail $spef_file]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set failures {}
set block [ord::get_db_block]

# Macros by their LEF class, since the fakeram Liberty does not mark them
set macros {}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set instance [sta::find_instance [$inst getName]]
    lappend macros $instance
    dict set macro_names [get_full_name $instance] 1
  }
}
if {[llength $macros] == 0} {
  error "clock_tree: the layout has no macros"
}

proc is_sink {instance} {
  global macro_names
  set cell [get_name [$instance cell]]
  return [expr {![string match ICG* $cell] && ![dict exists $macro_names [get_full_name $instance]]}]
}

# Port registers are reached through logic from the interface ports. Clocks,
# resets and scan have no register slice and are left out.
set interface_ports {s_axi_* m_axi_* tlb_* page_* csr_*}
set inputs  [lmap port [get_ports -quiet -filter "direction == input" $interface_ports] {sta::get_port_pin $port}]
set outputs [lmap port [get_ports -quiet -filter "direction == output" $interface_ports] {sta::get_port_pin $port}]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  error "clock_tree: the design has no interface ports"
}

set port_registers {}
set reached [concat [sta::find_fanout_pins $inputs 1 1 0 0 0 0] [sta::find_fanin_pins $outputs 1 1 0 0 0 0]]
foreach pin $reached {
  if {[$pin is_top_level_port]} {
    continue
  }
  set instance [$pin instance]
  if {[is_sink $instance]} {
    dict set port_registers [get_full_name $instance] $instance
  }
}

proc clock_pin {instance} {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Latest arrival of the active clock edge at the pin from its source edge, in
# ps, with the derates of the constraints. Falling-edge flops and low latches
# take the fall.
proc insertion {pin} {
  set transition [expr {[regexp {^(SDFL|DFFL|DLL)} [get_name [[$pin instance] cell]]] ? "fall" : "rise"}]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
  if {$path eq "NULL" || ![regexp {(\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} {
    return ""
  }
  set source [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
  return [list $clock [expr {[$path arrival] * 1e12 - $source}]]
}

sta::find_timing_cmd 0

# Sinks of each clock by group, {clock {group {pin ps}}}. A sink on the clock
# port's own net means that no tree was built there.
set measured {}
set missing  {}
set untreed  {}
proc record {group pin} {
  global measured missing untreed
  set name [get_full_name $pin]
  set arrival [insertion $pin]
  if {$arrival eq ""} {
    dict set missing $name 1
    return
  }
  lassign $arrival clock time
  dict set measured $clock $group $name $time
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    dict set untreed $name 1
  }
}

dict for {name instance} $port_registers {
  set pin [clock_pin $instance]
  if {$pin eq ""} {
    lappend failures "port register $name has no clock pin"
    continue
  }
  record "port registers" $pin
}
foreach instance $macros {
  set pin [clock_pin $instance]
  if {$pin eq ""} {
    lappend failures "macro [get_full_name $instance] has no clock pin"
    continue
  }
  record macros $pin
}

# Clock gates are nodes of the tree, not sinks.
foreach pin [all_registers -clock_pins] {
  if {[is_sink [$pin instance]]} {
    record "all registers" $pin
  }
}

foreach name [lrange [dict keys $missing] 0 9] {
  lappend failures "$name has no clock at its clock pin"
}
if {[dict size $missing] > 10} {
  lappend failures "[dict size $missing] sinks in all have no clock at their clock pins"
}
foreach name [lrange [dict keys $untreed] 0 4] {
  lappend failures "$name hangs on the clock port's net, with no tree"
}
if {[dict size $untreed] > 5} {
  lappend failures "[dict size $untreed] sinks in all hang on a clock port's net"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "clock_tree: [file tail $def_file], wires $wires"
puts "  Latest arrival of the active clock edge at SS, with the derates of [file tail $sdc_file]"
puts [format "  %-9s %-15s %6s %9s %9s %9s %9s" Clock Group Sinks "Min (ps)" "Mean (ps)" "Max (ps)" "Skew (ps)"]

foreach clock [lsort [dict keys $measured]] {
  set groups [dict get $measured $clock]
  if {![dict exists $groups "port registers"]} {
    lappend failures "$clock reaches no port register"
  }
  set both {}
  foreach group {"port registers" macros} {
    if {[dict exists $groups $group]} {
      set both [dict merge $both [dict get $groups $group]]
    }
  }
  if {[dict exists $groups macros]} {
    dict set groups "ports and macros" $both
  }
  foreach group {"port registers" macros "ports and macros" "all registers"} {
    if {![dict exists $groups $group] || [dict size [dict get $groups $group]] == 0} {
      continue
    }
    set sinks [dict get $groups $group]
    set times [dict values $sinks]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-9s %-15s %6d %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $times] $low $mean $high [expr {$high - $low}]]
    set key "${clock}_[string map {" " _} $group]"
    puts [format "FIGURE clock_insertion_%s_ps %.1f" $key $mean]
    puts [format "FIGURE clock_skew_%s_ps %.1f" $key [expr {$high - $low}]]
  }
}
set clocked_macros 0
dict for {clock groups} $measured {
  if {[dict exists $groups macros]} {
    incr clocked_macros [dict size [dict get $groups macros]]
  }
}
if {$clocked_macros != [llength $macros]} {
  lappend failures "$clocked_macros of [llength $macros] macros have a clock"
}
puts "  No limit on skew or insertion delay is set for the block, so the figures carry no pass bar."

foreach failure $failures {
  puts "FAIL  $failure"
}
puts "clock_tree: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
