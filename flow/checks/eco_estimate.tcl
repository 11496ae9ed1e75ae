# ============================================================================
#  eco_estimate.tcl    Slack of the patched block on estimated wires
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts common.tcl]
set ::clock_tree_built 1
load_stage eco_0_patched {SS FF}
add_test_modes

# The touched nets have no wires yet; every net takes the placement
# estimate, as the flow's stages before routing do
estimate_parasitics -placement
write_slack eco_estimate
