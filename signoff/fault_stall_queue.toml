# ============================================================================
# fault_stall_queue.toml : sign-off configuration, base stepping
# ============================================================================

# The bump feed points are generated from the floorplan
include = ["signoff/fault_stall_queue.limits.toml", "flow/power_sources.toml"]
design  = "design.json"

# The constraint audit on the built tree traces each port twice and ran past
# 180 minutes at this size (route-4), which patience 3 allowed
patience = 8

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

# Fixed fields of the page request
[[allow]]
what   = "constant_output"
names  = ["page_req_last", "page_req_read", "page_req_write"]
reason = "every page request is the last of its group and asks for write access, as the page interface defines these fields"

# Clock domain crossings of the register port and the resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.request", "u_csr_port.core_ack"]
reason = "the register port's request and its acknowledge lines, one for each transfer tag, each through two flops into the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.hold_addr", "u_csr_port.hold_write", "u_csr_port.hold_wdata", "u_csr_port.request_tag"]
reason = "address, direction, write data and transfer tag are held in the register domain while the request is high, and the core domain reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.read_hold"]
to     = ["u_csr_port.read_data"]
reason = "read data is loaded in the core domain before the acknowledge of its transfer's tag rises and held while that request is up, and a repeat of the access after a core reset comes later than the last sample of an acknowledge cut by the reset; the register domain loads it once, on the synchronized acknowledge of the tag of its own request"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset.u_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous register reset into its two-flop synchronizer"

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
