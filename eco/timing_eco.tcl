# ============================================================================
# timing_eco.tcl : threshold swaps on the routed base for 1.2 GHz
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_BASE)/6_final.spef
}
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
set core_period $::env(ECO_CORE_PERIOD)
read_sdc $::env(ECO_SDC)
set_thread_count $::env(NUM_CORES)

set block  [ord::get_db_block]
set target $::env(ECO_SETUP_TARGET)
set floor  $::env(ECO_HOLD_FLOOR)

proc report_slack {label} {
  set setup [sta::worst_slack -max]
  set tns   [sta::total_negative_slack -max]
  set hold  [sta::worst_slack -min]
  puts [format "eco: %-7s setup %7.2f ps  tns %9.2f ps  hold %7.2f ps  setup endpoints below 0: %d" \
    $label $setup $tns $hold [sta::endpoint_violation_count max]]
  return [list $setup $hold]
}

lassign [report_slack before] base_setup base_hold

# ----------------------------------------------------------------------------
# Swap rounds
# ----------------------------------------------------------------------------

# Each round takes the worst path into every endpoint below the target and
# moves each logic cell on it one threshold faster, RVT to LVT and LVT to
# SLVT. The flavors share footprint and pins, so the routed wires stay as
# they are. Cells that drive a clock net keep their masters, because a faster
# clock buffer also moves the capturing edge, and clock gates, latches and
# the port buffers, which the layout marks dont_touch, keep theirs as well.
set swaps {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {[sta::worst_slack -max] >= $target} {
    break
  }
  set swapped_here 0
  set seen [dict create]
  set paths [find_timing_paths -path_delay max -slack_max $target -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {[regexp {^(ICG|DLL|DHL)} $master] || [$inst isDoNotTouch]} {
        continue
      }
      set drives_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
          set drives_clock 1
        }
      }
      if {$drives_clock} {
        continue
      }

      # A faster cell also shortens the hold paths that it launches or
      # passes, which sent a scan path to -3.0 ps at the slow corner when its
      # flop took SLVT (trial repair-2). A cell with an output whose hold
      # slack is within ECO_HOLD_GUARD of the floor keeps its master.
      set near_floor 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set hold_here [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
          if {$hold_here ne "" && $hold_here < $floor + $::env(ECO_HOLD_GUARD)} {
            set near_floor 1
          }
        }
      }
      if {$near_floor} {
        continue
      }
      if {[regexp {^(.*)_ASAP7_75t_R$} $master -> cell]} {
        set new_name ${cell}_ASAP7_75t_L
      } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> cell]} {
        set new_name ${cell}_ASAP7_75t_SL
      } else {
        continue
      }
      set new_master [[ord::get_db] findMaster $new_name]
      if {$new_master eq "NULL"} {
        continue
      }
      $inst swapMaster $new_master
      lappend swaps [list $round [$inst getName] $master $new_name]
      incr swapped_here
    }
  }
  report_slack "round $round"
  if {$swapped_here == 0} {
    break
  }
}

lassign [report_slack after] final_setup final_hold

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set touched [llength [lsort -unique [lmap swap $swaps {lindex $swap 1}]]]
set physical_only [find_physical_only_masters]
set instances 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $physical_only [[$inst getMaster] getName]] < 0} {
    incr instances
  }
}
set report [open $::env(REPORTS_DIR)/eco_swaps.txt w]
puts $report [format "%-6s %-90s %-28s %s" round instance from to]
foreach swap $swaps {
  puts $report [format "%-6s %-90s %-28s %s" {*}$swap]
}
close $report

set summary [open $::env(REPORTS_DIR)/eco_summary.txt w]
foreach line [list \
  [format "core_period_ps        %10.1f" $core_period] \
  [format "base_setup_ps         %10.2f" $base_setup] \
  [format "base_hold_ps          %10.2f" $base_hold] \
  [format "final_setup_ps        %10.2f" $final_setup] \
  [format "final_hold_ps         %10.2f" $final_hold] \
  [format "swaps                 %10d" [llength $swaps]] \
  [format "instances_touched     %10d" $touched] \
  [format "instances             %10d" $instances] \
  [format "touched_pct           %10.3f" [expr {100.0 * $touched / $instances}]]] {
  puts $summary $line
  puts "eco: $line"
}
close $summary

report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_setup_path.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_hold_path.txt

if {$final_setup < 0.0} {
  utl::error FLW 910 [format "eco: setup still misses by %.2f ps at %.1f ps" [expr {-$final_setup}] $core_period]
}
if {$final_hold < $floor} {
  utl::error FLW 911 [format "eco: hold fell to %.2f ps, below the %.1f ps floor" $final_hold $floor]
}

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
