# ============================================================================
# place_repair.tcl : setup repair before legalization
# ============================================================================

# Hold waits for the clock tree, since ideal clocks would only pad the paths
# that the tree's skew later decides.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
