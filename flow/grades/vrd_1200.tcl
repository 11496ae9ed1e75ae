# ============================================================================
#  vrd_1200.tcl    Speed grade vrd_1200: 1.2 GHz, 0.833 ns in the functional mode
# ============================================================================
#
# Sourced by flow/settings.tcl when the build's VRD_GRADE is vrd_1200. The
# period itself stands in the constraints (flow/constraints/vrd_timing.sdc).

# Setup margins, ps: how far each stage's slack may stand above the
# extracted slack of the same endpoint, as for the 1.05 GHz grade, from
# this grade's own builds with placer seeds 2 to 5, each stage's largest
# worst optimism over the 1,000 worst extracted endpoints rounded up to
# 5 ps, clock-gate enables included (the plan, section 12.5, run R26).
# The sign-off build uses seed 1.
set setup_margin(synth)        170
set setup_margin(floorplan)    365
set setup_margin(place)        155
set setup_margin(detail_place) 225
set setup_margin(cts)          175
set setup_margin(groute)       60
set setup_margin(eco)          0

# Setup slack that the block keeps at sign-off. The grade's target is 0 ps
# at SS on every placer seed; global route repairs to its margin plus this
# goal.
set setup_goal                 10

# Hold margins, ps, at FF over the functional and both test modes: the
# largest worst global-route hold optimism of the same builds (13.0 ps),
# rounded up. The tree takes the same.
set hold_margin(cts)    15
set hold_margin(groute) 15
set hold_margin(eco)    0
