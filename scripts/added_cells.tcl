# ============================================================================
# added_cells.tcl : cells of a layout by the stage and purpose that added them
# ============================================================================
# Reads DEF (with the LEFs in LEF_LIST) and counts its instances by class,
# from the names that the flow gives the cells it adds. Hold buffers are
# followed down their chains to the pins they end on, so that each chain is
# counted once, under the kind of pin that it delays. A name that fits no
# class stops the report, so that no cell goes uncounted.

set lef_list [open $::env(LEF_LIST)]
foreach lef [split [string trim [read $lef_list]] \n] {
  read_lef $lef
}
close $lef_list
read_def $::env(DEF)

set block [ord::get_db_block]

# Class of an instance by its name; physical cells and macros by their master
proc cell_class {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  set type [$master getType]
  if {[string match "CORE_SPACER" $type] || [string match "ENDCAP*" $type] ||
      [string match "CORE_WELLTAP" $type] || [string match "*TAP*" [$master getName]] ||
      [string match "*FILLER*" [$master getName]] || [string match "*DECAP*" [$master getName]]} {
    return physical
  }
  set name [$inst getName]
  switch -regexp -- $name {
    {^hold[0-9]+$}              { return hold }
    {^clkbuf_}                  { return clock_tree }
    {^clkload[0-9]+$}           { return clock_tree }
    {^(rebuffer|split|wire)[0-9]+$} { return setup_repair }
    {^(remap|clone)[0-9]+$}     { return setup_repair }
    {^(load_slew|max_cap|max_length|fanout)[0-9]+$} { return design_repair }
    {^(input|output)[0-9]+$}    { return port_buffer }
    {^scan_}                    { return scan }
    {^_[0-9]+_$}                { return netlist }
    {[.$]}                      { return netlist }
    default                     { return unknown }
  }
}

# The pins at the end of a chain of hold buffers that starts at inst
proc chain_ends {inst depth_var cells_var} {
  upvar $depth_var depth
  upvar $cells_var cells
  set ends {}
  set todo [list $inst]
  set depth 0
  set cells 0
  while {[llength $todo] > 0} {
    set next {}
    incr depth
    foreach buf $todo {
      incr cells
      set out ""
      foreach iterm [$buf getITerms] {
        if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
      }
      if {$out eq "" || $out eq "NULL"} continue
      foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[cell_class $sink] eq "hold"} {
          lappend next $sink
        } else {
          lappend ends $iterm
        }
      }
      foreach bterm [$out getBTerms] {
        lappend ends $bterm
      }
    }
    set todo $next
  }
  return $ends
}

# Kind of pin that a chain delays
proc end_kind {term} {
  if {[string match "*dbBTerm*" $term]} { return "output port" }
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} { return "SRAM input" }
  set mname [$master getName]
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $mname]} {
    if {$pin eq "SI"} { return "scan input (SI)" }
    if {$pin eq "SE"} { return "scan enable (SE)" }
    return "register data (D)"
  }
  if {[string match "ICG*" $mname]} { return "clock gate enable" }
  if {[string match "DHL*" $mname] || [string match "DLL*" $mname]} { return "latch input" }
  return "logic input"
}

set counts [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  dict incr counts $class
  if {$class eq "hold"} {
    dict incr masters [[$inst getMaster] getName]
  }
}

# Chains: a hold buffer whose input is driven by no hold buffer starts one
set kinds [dict create]
set kind_cells [dict create]
set lengths [dict create]
foreach inst [$block getInsts] {
  if {[cell_class $inst] ne "hold"} continue
  set start 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [cell_class [$driver getInst]] eq "hold"} {
          set start 0
        }
      }
    }
  }
  if {!$start} continue
  set ends [chain_ends $inst depth cells]
  set ekinds [lsort -unique [lmap end $ends {end_kind $end}]]
  set kind [expr {[llength $ekinds] == 1 ? [lindex $ekinds 0] : "mixed"}]
  dict incr kinds $kind
  dict incr kind_cells $kind $cells
  dict incr lengths $depth
}

if {[dict exists $counts unknown]} {
  set names {}
  foreach inst [$block getInsts] {
    if {[cell_class $inst] eq "unknown" && [llength $names] < 10} { lappend names [$inst getName] }
  }
  puts "added cells: FAIL, [dict get $counts unknown] cells fit no class, such as $names"
  exit 1
}

set total 0
foreach class [lsort [dict keys $counts]] {
  if {$class ni {physical}} { incr total [dict get $counts $class] }
}

puts "added cells: $::env(DEF)"
puts [format "  %-16s %8s" class cells]
foreach class {netlist macro scan port_buffer design_repair setup_repair clock_tree hold} {
  set n [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  puts [format "  %-16s %8d" $class $n]
}
puts [format "  %-16s %8d" "all but physical" $total]
puts [format "  %-16s %8d" physical [expr {[dict exists $counts physical] ? [dict get $counts physical] : 0}]]
puts "hold buffers by master:"
dict for {m n} $masters { puts [format "  %-28s %8d" $m $n] }
puts "hold chains by the pins they end on:"
dict for {k n} $kinds {
  puts [format "  %-20s %8d chains %8d buffers" $k $n [dict get $kind_cells $k]]
}
puts "hold chains by length (buffers from the start to the farthest end):"
foreach d [lsort -integer [dict keys $lengths]] { puts [format "  %3d %8d" $d [dict get $lengths $d]] }
