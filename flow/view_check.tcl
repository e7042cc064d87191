# ============================================================================
# view_check.tcl : port slacks of one stepping, flat or through its model
# ============================================================================

# VIEW_KIND selects the session:
#   flat   the routed database with its extracted wires, the kit's Liberty of
#          VIEW_CORNER and the plain port constraints below
#   model  the block's own Liberty (VIEW_LIB) and LEF (VIEW_LEF) under a
#          wrapper (VIEW_WRAPPER), with the same plain port constraints
#   sdc    the routed database, as flat, with the constraints file VIEW_SDC
# Each writes one line per port with its setup and hold slack (ps) to
# VIEW_OUTPUT, and the worst slacks of the session first.

set kind   $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)
set core_period $::env(VIEW_CORE_PERIOD)

if {$kind eq "flat" || $kind eq "sdc"} {
  set lib_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
  foreach lib [concat $::env([dict get $lib_lists $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(VIEW_SOURCE)/6_final.odb
  read_spef $::env(VIEW_SOURCE)/6_final.spef
} elseif {$kind eq "model"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design fault_stall_queue_wrapper
} else {
  puts "VIEW CHECK FAIL: unknown VIEW_KIND $kind"
  exit 1
}
set_thread_count 2

# The clock of each port, as the constraints assign it: the register port
# and the last scan chain on reg_clk, every other port on core_clk
proc port_clock {name} {
  if {[string match csr_* $name] || $name eq "reg_rst_n" || $name eq "scan_in\[15\]" || $name eq "scan_out\[15\]"} {
    return reg_clk
  }
  return core_clk
}

set clock_ports {core_clk reg_clk}
if {$kind eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
} else {
  # Plain constraints, the same in both sessions: ideal edges at the clock
  # ports, zero external delay, one input slew and one load everywhere, no
  # uncertainty. Both propagate their clocks: the flat session through its
  # clock tree, the model through its clock-tree-path arcs, which hold the
  # tree's insertion delay.
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name reg_clk  -period 5000.0 [get_ports reg_clk]
  set_propagated_clock [all_clocks]
  set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks reg_clk]
  set_case_analysis 0 [get_ports scan_en]
  # As in the block's constraints, the asynchronous resets have no hold check.
  set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
  set_input_transition 10.0 [all_inputs]
  set_load 5.0 [all_outputs]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $clock_ports $name] >= 0 || $name eq "scan_en"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0.0 -clock [get_clocks [port_clock $name]] $port
    } else {
      set_output_delay 0.0 -clock [get_clocks [port_clock $name]] $port
    }
  }
}

proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

set channel [open $output w]
puts $channel "# view_check.tcl: $kind at $corner, core_clk $core_period ps"
puts $channel "worst\t[slack_text [sta::worst_slack -max]]\t[slack_text [sta::worst_slack -min]]"
set names {}
foreach object [get_ports *] {
  lappend names [get_full_name $object]
}
foreach port [lsort -dictionary $names] {
  set object [get_ports $port]
  if {[lsearch -exact $clock_ports $port] >= 0 || [get_property $object direction] ni {input output}} {
    continue
  }
  puts $channel "$port\t[slack_text [get_property $object slack_max]]\t[slack_text [get_property $object slack_min]]"
}
close $channel
puts "view_check: wrote $output"
