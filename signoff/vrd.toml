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
