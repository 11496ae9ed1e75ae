# ==============================================================================
#  vrd_1200.toml    Sign-off configuration of the vrd block, 1.2 GHz grade
# ==============================================================================
#
# The same RTL, bench, macros and scan as signoff/vrd.toml, built by the
# flow with GRADE=vrd_1200 into build/vrd_1200, with the functional mode at
# 0.833 ns.

include = "signoff/vrd_1200.limits.toml"
design  = "design.json"

[files]
synth = "build/vrd_1200/synth/vrd.v"
def   = "build/vrd_1200/final/vrd.def"
gds   = "build/vrd_1200/final/vrd.gds"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

# The bench's workload with the core clock at this grade's period
[power]
workload = "test=workload +period_ns=0.833"

# ------------------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------------------

# scan_en is timed in the shift mode, where it is free, with the budget of
# the scan data: 40% of the shift period against the mean clock arrival
[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_pct = [0.0, 40.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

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
to     = ["u_ring_reset_sync.meta", "u_ring_reset_core_sync.meta"]
reason = "asynchronous ring reset into its two-flop synchronizer, and into one on the core clock that shows the core a ring reset before the ring clock acts on it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_reset_sync.q"]
reason = "the core domain learns that the ring domain is in reset, to clear its half of the handshakes only in a reset of both domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_req", "u_cdc.config_ack", "u_cdc.config_need", "u_cdc.status_req", "u_cdc.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status handovers"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_snapshot", "u_cdc.status_snapshot"]
reason = "snapshots held from before the request rises until the acknowledge is seen"

# ------------------------------------------------------------------------------
#  Faults for the project's own checks
# ------------------------------------------------------------------------------

# Floorplan targets, a bank turned away from its channel
[[fault]]
name    = "turned_bank"
build   = "make plant-fault GRADE=vrd_1200 FAULT=tests/faults/turned_bank.tcl"
command = "make recheck GRADE=vrd_1200"
says    = "west bank 1 pins face east, not west"
release = true
needs   = ["build/vrd_1200/8_detail_place.odb"]

# Scan balance, fifteen flops moved from chain 0 to chain 1
[[fault]]
name    = "uneven_chains"
build   = "make plant-fault GRADE=vrd_1200 FAULT=tests/faults/uneven_chains.tcl"
command = "make recheck GRADE=vrd_1200"
says    = "FAIL scan_chains"
release = true
needs   = ["build/vrd_1200/8_detail_place.odb"]

# Scan shift, one chain link tied low in the routed netlist
[[fault]]
name    = "cut_scan_link"
build   = "python3 tests/faults/cut_scan_link.py vrd_1200"
command = "make scan-shift GRADE=vrd_1200"
says    = "chain 5 cycle"
release = true
needs   = ["build/vrd_1200/final/vrd.v"]

# Reset unknowns, the descriptor queue's fill count without its reset
[[fault]]
name    = "unreset_fill"
patch   = "tests/faults/unreset_fill.patch"
command = "make sim-reset-x"
says    = "BENCH FAIL desc_valid unknown"

# Vt mix, RVT cells swapped to SLVT until five points over the limit
[[fault]]
name    = "slvt_swap"
build   = "make plant-fault GRADE=vrd_1200 FAULT=tests/faults/slvt_swap.tcl"
command = "make recheck-routed-targets GRADE=vrd_1200"
says    = "FAIL vt_mix"
release = true
needs   = ["build/vrd_1200/final/vrd.odb", "build/vrd_1200/final/vrd.SS.spef"]

# Insertion and skew, the busiest clock buffer swapped for a hold buffer
[[fault]]
name    = "slow_clock_leaf"
build   = "make plant-fault GRADE=vrd_1200 FAULT=tests/faults/slow_clock_leaf.tcl"
command = "make recheck-routed-targets GRADE=vrd_1200"
says    = "FAIL clock_insertion"
release = true
needs   = ["build/vrd_1200/final/vrd.odb", "build/vrd_1200/final/vrd.SS.spef"]

# Capture timing, the ring clock branch made late by a hold buffer
[[fault]]
name    = "slow_ring_branch"
build   = "make plant-fault GRADE=vrd_1200 FAULT=tests/faults/slow_ring_branch.tcl"
command = "make recheck-capture-timing GRADE=vrd_1200"
says    = "FAIL core_to_ring hold at FF"
release = true
needs   = ["build/vrd_1200/final/vrd.odb", "build/vrd_1200/final/vrd.SS.spef", "build/vrd_1200/final/vrd.FF.spef"]

# Stage margins, the detailed-placement margin set below its optimism
[[fault]]
name    = "low_placement_margin"
build   = "python3 tests/faults/low_placement_margin.py vrd_1200"
command = "make margin-test GRADE=vrd_1200"
says    = "FAIL margins"
release = true
needs   = ["build/vrd_1200/slack/1_synth.tsv", "build/vrd_1200/slack/2_floorplan.tsv", "build/vrd_1200/slack/6_place.tsv",
           "build/vrd_1200/slack/8_detail_place.tsv", "build/vrd_1200/slack/9_cts.tsv", "build/vrd_1200/slack/10_groute.tsv",
           "build/vrd_1200/slack/11_route.tsv", "build/vrd_1200/slack/13_eco_extracted.tsv",
           "build/vrd_1200/slack/9_cts.hold.tsv", "build/vrd_1200/slack/10_groute.hold.tsv", "build/vrd_1200/slack/12_extracted.tsv",
           "build/vrd_1200/slack/12_extracted.hold.tsv"]

# Hold margin, the global-route hold margin set below its optimism
[[fault]]
name    = "low_route_hold_margin"
build   = "python3 tests/faults/low_route_hold_margin.py vrd_1200"
command = "make margin-test GRADE=vrd_1200"
says    = "FAIL margins"
release = true
needs   = ["build/vrd_1200/slack/1_synth.tsv", "build/vrd_1200/slack/2_floorplan.tsv", "build/vrd_1200/slack/6_place.tsv",
           "build/vrd_1200/slack/8_detail_place.tsv", "build/vrd_1200/slack/9_cts.tsv", "build/vrd_1200/slack/10_groute.tsv",
           "build/vrd_1200/slack/11_route.tsv", "build/vrd_1200/slack/13_eco_extracted.tsv",
           "build/vrd_1200/slack/9_cts.hold.tsv", "build/vrd_1200/slack/10_groute.hold.tsv", "build/vrd_1200/slack/12_extracted.tsv",
           "build/vrd_1200/slack/12_extracted.hold.tsv"]
