# ============================================================================
#  global_place.tcl    Timing-driven global placement and design repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_swap
mark_cells

# The placer keeps none of the buffers of its own timing passes. Put in at a
# rough placement, they came to about 12,000 buffers and inverters, where
# design repair on the spread cells needs about 6,000.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 \
    {*}$::env(VRD_PLACE_OPTIONS)
note_added_cells placement

estimate_parasitics -placement
repair_design
note_added_cells "design repair"

# Spare groups and the revision ties, fixed before the scan stitch and
# detailed placement
source [file join [file dirname [info script]] spares.tcl]
place_spare_groups
place_revision_ties
note_added_cells "spares"

save_stage 6_place
