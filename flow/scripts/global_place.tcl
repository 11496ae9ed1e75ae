# ============================================================================
#  global_place.tcl    Timing-driven global placement and design repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_swap

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_wires

save_stage 6_place
