# ============================================================================
# fault_stall_queue.toml : sign-off configuration, base stepping
# ============================================================================

# The bump feed points are generated from the floorplan
include = ["signoff/fault_stall_queue.limits.toml", "flow/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/synth/fault_stall_queue.v"
def   = "build/flow/results/6_final.def"
gds   = "build/flow/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# Scan is stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Signal routing ends at M7, and M8 and M9 carry power
[routing]
top_layer        = "M7"
top_supply_layer = "M9"
