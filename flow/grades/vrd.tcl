# ============================================================================
#  vrd.tcl    Speed grade vrd: 1.05 GHz, 0.952 ns in the functional mode
# ============================================================================
#
# Sourced by flow/settings.tcl when the build's VRD_GRADE is vrd. The period
# itself stands in the constraints (flow/constraints/vrd_timing.sdc).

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

