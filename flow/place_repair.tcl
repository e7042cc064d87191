# ============================================================================
# place_repair.tcl : setup repair before legalization
# ============================================================================

# scan_en tree
# The design repair has already buffered scan_en for fanout. Setup repair
# would rebuffer it for paths that exist only in shift, and hang flops back
# on the port, so the tree is kept as built.
set scan_nets {}
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_nets [$net getName]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set_dont_touch [get_nets $scan_nets]
puts "place_repair: [llength $scan_nets] scan_en nets kept out of setup repair"

# The port buffers were marked before global placement; a port that has
# lost its buffer since is named here.
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
keep_port_buffers

# Hold waits for the clock tree, since ideal clocks would only pad the paths
# that the tree's skew later decides.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

unset_dont_touch [get_nets $scan_nets]
