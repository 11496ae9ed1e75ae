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

# Setup margins, ps: how far each stage's slack may stand above the
# extracted slack of the same endpoint. Each is the largest worst optimism
# of the stage over the 1,000 worst extracted endpoints of four builds with
# placer seeds 2 to 5, rounded up to 5 ps (the plan, section 9.4): run R18,
# with detailed placement and global route raised to the builds of run
# R22, round 4. The sign-off build uses seed 1. Synthesis takes its margin
# as uncertainty, the repairs as their target. Floorplan and global
# placement repair no timing, so theirs are only tested.
set setup_margin(synth)        205
set setup_margin(floorplan)    460
set setup_margin(place)        145
set setup_margin(detail_place) 125
set setup_margin(cts)          115
set setup_margin(groute)       55
set setup_margin(eco)          0

# Setup slack that the block keeps at sign-off, the figure of release 1.0
# rounded up. Global route repairs to its margin plus this goal, so that an
# endpoint that meets the margin test ends at least this far from failing.
set setup_goal                 60

# Hold margins, ps, at FF over the functional and both test modes. Global
# route's is its largest worst optimism against the routed block's
# extraction over its 1,000 worst hold endpoints in the four builds of R18,
# rounded up to 5 ps. The tree takes the same, since its hold is repaired
# again at global route. The ECO repairs on the extraction itself, which
# sign-off reads alike (the plan, section 9.5).
set hold_margin(cts)    20
set hold_margin(groute) 20
set hold_margin(eco)    0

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
# Each flavour's own fillers, since the rows keep the implant of their cells
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Routed targets
set slvt_limit         28
