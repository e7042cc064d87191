# ============================================================================
# cts_start.tcl : clock wire estimate before the tree
# ============================================================================

# The platform estimates clock wires at the lower layers' resistance. The
# trunks run on M5 and above, so the tree is sized for M5.
set_wire_rc -clock -layer M5
