# ============================================================================
#  settings.tcl    Floorplan, placement, scan and clock tree settings
# ============================================================================

# Floorplan
set core_utilization   0.54
set core_aspect        1.5
set core_margin        2.16
# Outline frozen with the RTL, from 54% at 1.5:1 on the netlist of the
# freeze: 287.334 x 191.7 um of core
set frozen_core_sites  5321
set frozen_core_rows   710
set bank_channel       24.0
set macro_halo         2.0
set tap_distance       25.0
set pin_layer_h        M4
set pin_layer_v        M5
set bitmap_pin_span    60.0
set south_strip        26.0

# Placement
# At 0.62 the bank read data into the scorer were among the 1,000 worst
# endpoints, on chains of slew buffers that global routing read about 10%
# heavier than extraction, and its slack missed the correlation by a bias
# of -11 ps. Spread wider, those paths left the worst 1,000.
set place_density      0.50
set port_buffer        BUFx2_ASAP7_75t_R
# Hold buffers are slow by design and serve hold repair alone
set hold_buffers       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffers_on_branch {HB1xp67_ASAP7_75t_R}

# Spares. Groups go one pitch apart down each bank channel, in a row
# below the trunk and on a grid over the centre, each searched for free
# sites within spare_search of its point. Placement keeps twice the
# trunk clearance, since the tap moves a little from global placement to
# the tree. Limits are the largest Manhattan distance from a site of each
# region to the nearest group.
set spare_pitch          30.0
set spare_strip_offset   9.0
set spare_search         15.0
set spare_trunk_clearance       3.0
set spare_trunk_place_clearance 6.0
set spare_distance_limit {west 30 east 30 strip 40 control 35 scorer 45}
# An optional point of the scorer array's checkerboard is placed where a
# site of its tile would lie farther than this from every group: 5 um under
# the region's limit, for the difference between a footprint's centre and
# the mean of its cells that the check reads
set spare_scorer_reach   40.0
set spare_cell_cap       600
set spare_area_cap       80.0
set revision_cells       u_ring_node.u_revision/*
set revision_tie_reach   2.0

# Scan
set scan_chains        16
set scan_balance       0.02
set lockup_latch       DLLx1_ASAP7_75t_R
set scan_swap {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
    DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
    DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R
    DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R
}

# Clock tree
set clock_root_buffer  BUFx24_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_step   100.0
set clock_max_skew     80
set clock_insertion    350

# The tree reaches a clock gate ahead of the registers behind it, by the
# gate's delay and the buffer levels below. Until the tree is built, each
# gate's clock pin takes that lead as a latency of its own, by the number of
# registers that it gates: up to 64, up to 300, more (the means of both
# grades' trees, the plan, section 12.6).
set clock_gate_lead {64 65 300 95 1000000 125}

# Routing. Capacity taken off each layer at global route, the lowest
# layers most because pin access crowds them. With 0.5 on M2 and 0.3 on M3,
# 18 gcell edges overflowed; these leave none.
set layer_adjustment {
    M2 0.30
    M3 0.20
    M4 0.15
    M5 0.15
    M6 0.15
    M7 0.15
}

# Long nets of the latest paths at global route, by the distance between
# their pins and the slack of the worst endpoints, keep the next track free
# on M2 to M7 (the plan, section 12.7)
set late_net_length  20.0
set late_net_ends    2000
set late_net_spacing {M1 *1 M2:M7 *3 M8:M9 *1}

# Each flavour's own fillers, since the rows keep the implant of their cells
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Routed targets
set slvt_limit         28

# Speed grade: vrd (1.05 GHz) or vrd_1200 (1.2 GHz), from the build's
# environment. The grade's file holds its stage margins and setup goal.
set grade [expr {[info exists ::env(VRD_GRADE)] ? $::env(VRD_GRADE) : "vrd"}]
source [file join [file dirname [file normalize [info script]]] grades $grade.tcl]
