# ==============================================================================
#  vrd_eco.toml    Sign-off configuration of release 1.2, the ECO
# ==============================================================================

include = "signoff/vrd.limits.toml"
design  = "build/eco/src/design.json"

[files]
synth = "build/vrd_eco/synth/vrd.v"
def   = "build/vrd_eco/final/vrd.def"
gds   = "build/vrd_eco/final/vrd.gds"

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
#  Bench
# ------------------------------------------------------------------------------

# The bench holds twelve runs at most, and the twelve of release 1.1 stay.
# The run of the neighbor minimum joins as a bench of the same top, which
# the mutants and coverage take in every run but a release.
[[extra_bench]]
top       = "vrd_tb"
files     = ["build/eco/src/model/vrd_model_pkg.sv", "build/eco/src/tb/vrd_tb_pkg.sv", "build/eco/src/tb/vrd_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=neighbor_min"]

# ------------------------------------------------------------------------------
#  Frozen block
# ------------------------------------------------------------------------------

# The start is the signed-off block of release 1.1 as the unchanged flow
# rebuilds it. The ECO may add cells on free sites and rewire the patch's
# nets, and nothing else of it.
[frozen]
start  = "build/vrd/final/vrd.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the removed cells are the frozen gates that only the old next state of a changed register read (reports/eco_cones.txt of the ECO build lists them); the added flops are the nine registers of the neighbor minimum, scan flops on the clock leaves of their neighbours"
except = [
    # Frozen gates of the old next states, removed
    "_050654_", "_050661_", "_050662_", "_050663_", "_050664_", "_050665_",
    "_050669_", "_050670_", "_050671_", "_050677_", "_050690_", "_050691_",
    "_050695_", "_050696_", "_050697_", "_050698_", "_050813_", "_050814_",
    "_050815_", "_050816_", "_050817_", "_050818_", "_059892_", "_059988_",
    "_059989_", "_059990_", "_059991_", "_059993_", "_059994_", "_059995_",
    "_059997_", "_059998_", "_059999_", "_060008_", "_060027_", "_060036_",
    "_060063_", "_060090_", "_060091_", "_060092_", "_060093_", "_060094_",
    "_060095_", "_060096_", "_060097_", "_060098_", "_060107_", "_060159_",
    "_060160_", "_060186_", "_060187_", "_060188_", "_060189_", "_060190_",
    "_060191_", "_060229_", "_060231_", "_060232_", "_060235_", "_060236_",
    "_060239_", "_060240_", "_060243_", "_060244_", "_060245_", "_060266_",
    "_060267_", "_060270_", "_060271_", "_060274_", "_060275_", "_060278_",
    "_060279_", "_060280_", "_060298_", "_060300_", "_060301_", "_060302_",
    "_060303_", "hold77761", "hold77770", "hold79613", "hold79628", "hold_branch77494",
    "hold_branch77495", "hold_branch77500", "hold_branch77501", "hold_branch77504", "hold_branch77505", "hold_branch77532",
    "hold_branch77538", "input77181", "load_slew71539", "load_slew75181", "load_slew75182",
    # New flops of the neighbor minimum, added to the clock tree as sinks
    "u_cdc.cfg_neighbor_min[0]$_DFF_P_",
    "u_cdc.cfg_neighbor_min[1]$_DFF_P_",
    "u_cdc.cfg_neighbor_min[2]$_DFF_P_",
    "u_cdc.config_snapshot[65]$_DFF_P_",
    "u_cdc.config_snapshot[66]$_DFF_P_",
    "u_cdc.config_snapshot[67]$_DFF_P_",
    "u_ring_node.reg_neighbor_min[0]$_DFF_P_",
    "u_ring_node.reg_neighbor_min[1]$_DFF_P_",
    "u_ring_node.reg_neighbor_min[2]$_DFF_P_",
]

# ------------------------------------------------------------------------------
#  Goals of the ECO
# ------------------------------------------------------------------------------

# No start cell moved or resized
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Twice the 180 cells of the copied cones (171 gates and 9 flops)
[[goal]]
figure = "cells_added"
max    = 360

# Setup of the functional mode at SS, as signed off in release 1.0
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0585

# The cycle figures of release 1.1, at the field's reset value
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

[[goal]]
figure = "placed_cells"
max    = 55000

[[goal]]
figure = "power_mw"
max    = 46.5

# ------------------------------------------------------------------------------
#  Faults of the ECO
# ------------------------------------------------------------------------------

# One changed register keeps its old cone: the first decision bit of the
# neighbor rule stays on the revision 1 minimum
[[fault]]
name    = "old_decision_cone"
build   = "make eco-fault-layout"
fails   = "equiv"
release = true
needs   = ["build/vrd/final/vrd.odb", "build/vrd/final/vrd.def", "build/vrd/final/vrd.v",
           "build/vrd/reports/scan_chains.tsv", "build/vrd_eco/synth/vrd.v", "build/vrd_eco/synth/words.v"]
