# ==============================================================================
#  vrd_metal.toml    Sign-off of revision 3, the metal ECO of vrd
# ==============================================================================


include = "signoff/vrd_metal.limits.toml"
design  = "build/eco/src/design.json"

[files]
synth = "build/vrd_metal/synth/vrd.v"
def   = "build/vrd_metal/final/vrd.def"
gds   = "build/vrd_metal/final/vrd.gds"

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
model = ["build/eco/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["build/eco/src/tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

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

# ------------------------------------------------------------------------------
#  Frozen block
# ------------------------------------------------------------------------------

# The start is release 1.6 of the grade as the unchanged flow rebuilds it,
# whose base layers flow/base/vrd.digest holds. Revision 3 is made of its
# spare cells and revision ties, with the touched nets routed alone.
[frozen]
start  = "build/vrd/final/vrd.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

# ------------------------------------------------------------------------------
#  Goals of the metal ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The touched nets of the patch record (build/vrd_metal/eco/metal.json)
[[goal]]
figure = "nets_rerouted"
max    = 76

# Setup of the functional mode at SS, the target of release 1.6
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0585

# The cycle figures of release 1.6
[[goal]]
figure = "bench_classify_cycles"
min    = 2093
max    = 2093

[[goal]]
figure = "bench_descriptor_cycles"
min    = 2698
max    = 2698

[[goal]]
figure = "bench_stripes_descriptor_cycles"
min    = 14452
max    = 14452

# Power within 0.01 mW of release 1.6 (run R37)
[[goal]]
figure = "power_mw"
max    = 47.55

# ------------------------------------------------------------------------------
#  Faults of the metal ECO
# ------------------------------------------------------------------------------

# One input of a bound spare left on its group's tie net
[[fault]]
name    = "tie_left_input"
build   = "make eco-fault-layout GRADE=vrd"
fails   = "equiv"
release = true
needs   = ["build/vrd/final/vrd.odb", "build/vrd/final/vrd.def", "build/vrd/final/vrd.v",
           "build/vrd/reports/scan_chains.tsv", "build/vrd_metal/synth/vrd.v", "build/vrd_metal/eco/patch.json",
           "build/vrd_metal/eco/mapped.v"]

# Base layers, one logic cell of the start moved by a site
[[fault]]
name    = "moved_cell"
build   = "python3 tests/faults/moved_cell.py build/vrd/final/vrd.def --in-place"
command = "make base-digest GRADE=vrd"
says    = "FAIL bucket"
release = true
needs   = ["build/vrd/final/vrd.def"]
