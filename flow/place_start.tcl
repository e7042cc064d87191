# ============================================================================
# place_start.tcl : port buffers before global placement
# ============================================================================

# The ports are buffered here instead of by the stock step, so that the
# buffers are marked before the stock step strips the netlist's buffers and
# before timing-driven placement rebuffers the ports' nets.
# The stock step bars its cells only after this hook.
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# buffer_ports passes over scan_en, which the constraints hold at a constant,
# so its port gets its buffer here. The tree is built behind it.
set block       [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
set port_net    [$enable_port getNet]
set enable_net  [odb::dbNet_create $block scan_en_buffered]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] scan_en_port_buffer]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $enable_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $enable_net
puts "place_start: scan_en buffered for [llength [$enable_net getITerms]] pins"

# The scan ports are joined to their chains after global placement, and are
# marked once the chains stand.
keep_port_buffers {scan_in* scan_out*}

