# ============================================================================
# hold_slacks.tcl : the flow's hold slack at each endpoint, fast corner
# ============================================================================
# Reads HOLD_DB with the flow's corners. With HOLD_SPEF it reads those
# parasitics for every corner, as the final report does; without it the
# wires are estimated from placement, as the clock tree stage sees them when
# it repairs hold. Writes HOLD_OUT with one line an endpoint whose hold slack
# at the fast corner is below HOLD_LIMIT ps: pin, slack in ps, the pin's kind
# and the capturing clock's arrival at it in ps; then one line an SRAM with
# the clock's arrival at the SRAM.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_thread_count $::env(NUM_CORES)

if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
  set source "extracted ($::env(HOLD_SPEF))"
} else {
  estimate_parasitics -placement
  set source "estimated from placement"
}

set limit $::env(HOLD_LIMIT)
set paths [find_timing_paths -path_delay min -corner fast -slack_max $limit \
  -group_path_count 1000000 -endpoint_path_count 1]
set out [open $::env(HOLD_OUT) w]
puts $out "# hold slack at the fast corner, wires $source; endpoints below $limit ps"
set count 0
foreach path_end $paths {
  set pin [$path_end pin]
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set kind other
  if {$inst ne "NULL"} {
    set master [$inst getMaster]
    set port [get_name [$pin port]]
    if {[$master isBlock]} {
      set kind sram
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      set kind [expr {$port eq "SI" ? "si" : ($port eq "SE" ? "se" : "d")}]
    }
  } else {
    set kind port
  }
  puts $out [format "%s\t%.2f\t%s\t%.2f" $name [sta::time_sta_ui [$path_end slack]] $kind \
    [sta::time_sta_ui [$path_end target_clk_arrival]]]
  incr count
}

# Clock arrival at each SRAM, from the earliest hold path into it
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set ends [find_timing_paths -path_delay min -corner fast -to [get_pins -of_objects [get_cells [$inst getName]]]]
  if {[llength $ends] == 0} {
    puts "hold slacks: FAIL, no timed path ends at [$inst getName]"
    exit 1
  }
  puts $out [format "%s\t%.2f\tsram_clock\t%.2f" [$inst getName] \
    [sta::time_sta_ui [[lindex $ends 0] slack]] [sta::time_sta_ui [[lindex $ends 0] target_clk_arrival]]]
  incr srams
}
close $out
puts [format "hold slacks: %d endpoints below %s ps, %d SRAMs, worst %.2f ps, wires %s" \
  $count $limit $srams [sta::worst_slack -min] $source]
