# ============================================================================
# scan_swap.tcl : plain flops to mux-D scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
set unscannable {}

# Scan twins keep drive, edge and Vt. swapMaster refuses a master with more
# pins, so each flop is rebuilt under its own name.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend unscannable "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}${suffix}"]
  if {$twin eq "NULL"} {
    lappend unscannable "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low. It
# goes to scan_en like that of the RTL's own gates, so shift opens them all.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
set gates 0
proc is_tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIE* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

foreach inst $clock_gates {
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  if {![is_tied $tie]} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr gates
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
}

puts "scan: $swapped flops swapped to scan flops, $gates clock gates moved to scan_en"
if {[llength $unscannable] > 0} {
  utl::error FLW 911 "scan: [llength $unscannable] sequential cells have no scan twin: [lrange $unscannable 0 19]"
}
