# ============================================================================
# final_start.tcl : top metal resistance for the final analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# They take the extraction rules' resistance and M7's capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
