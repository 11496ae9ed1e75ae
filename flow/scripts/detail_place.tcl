# ============================================================================
#  detail_place.tcl    Legal placement, setup repair and placement checks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 7_scan_stitch

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 8_detail_place
