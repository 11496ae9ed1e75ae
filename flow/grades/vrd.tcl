# ============================================================================
#  vrd.tcl    Speed grade vrd: 1.05 GHz, 0.952 ns in the functional mode
# ============================================================================
#
# Sourced by flow/settings.tcl when the build's VRD_GRADE is vrd. The period
# itself stands in the constraints (flow/constraints/vrd_timing.sdc).

# Setup margins, ps: how far each stage's slack may stand above the
# extracted slack of the same endpoint. Each is the largest worst optimism
# of the stage over the 1,000 worst extracted endpoints, clock-gate enables
# included, of four builds of this flow with placer seeds 2 to 5, rounded
# up to 5 ps (the plan, sections 9.4 and 12.5, run R26). The sign-off build
# uses seed 1. Synthesis takes its margin as uncertainty, the repairs as
# their target. Floorplan and global placement repair no timing, so theirs
# are only tested.
set setup_margin(synth)        210
set setup_margin(floorplan)    405
set setup_margin(place)        185
set setup_margin(detail_place) 200
set setup_margin(cts)          120
set setup_margin(groute)       60
set setup_margin(eco)          0

# Setup slack that the block keeps at sign-off, the figure of release 1.0
# rounded up. Global route repairs to its margin plus this goal, so that an
# endpoint that meets the margin test ends at least this far from failing.
set setup_goal                 60

# Hold margins, ps, at FF over the functional and both test modes. Global
# route's is release 1.3's, above the largest worst optimism of the same
# four builds over the routed block's 1,000 worst hold endpoints (7.5 ps,
# run R26). The tree takes the same, since its hold is repaired again at
# global route. The ECO repairs on the extraction itself, which sign-off
# reads alike (the plan, section 9.5).
set hold_margin(cts)    20
set hold_margin(groute) 20
set hold_margin(eco)    0

