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
# The scan ports are joined to their chains after global placement, and are
# marked once the chains stand.
keep_port_buffers {scan_in* scan_out*}
