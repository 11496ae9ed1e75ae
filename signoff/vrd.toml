# ==============================================================================
#  vrd.toml    Sign-off configuration of the vrd block
# ==============================================================================

include = "signoff/vrd.limits.toml"
design  = "design.json"

[files]
synth = "build/vrd/synth/vrd.v"
def   = "build/vrd/final/vrd.def"
gds   = "build/vrd/final/vrd.gds"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

# The kit ships only an empty stub for this macro
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lockup latches hold a chain's bit for half a cycle where it crosses from
# the core clock tree to the ring-domain branch of the clock mux
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches between the core and ring clock branches"

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta"]
reason = "asynchronous core reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.meta"]
reason = "asynchronous ring reset into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.q", "u_ring_reset_sync.q"]
reason = "each domain learns that the other is in reset, to clear the handshake only when both are"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_req", "u_cdc.config_ack", "u_cdc.config_need", "u_cdc.status_req", "u_cdc.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status handovers"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_snapshot", "u_cdc.status_snapshot"]
reason = "snapshots held from before the request rises until the acknowledge is seen"
