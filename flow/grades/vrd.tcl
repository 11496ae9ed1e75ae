# ============================================================================
#  vrd.tcl    Speed grade vrd: 1.05 GHz, 0.952 ns in the functional mode
# ============================================================================
#
# Sourced by flow/settings.tcl when the build's VRD_GRADE is vrd. The period
# itself stands in the constraints (flow/constraints/vrd_timing.sdc).

# ----------------------------------------------------------------------------
#  Repair targets
# ----------------------------------------------------------------------------

# Setup slack in ps that each repair leaves at its own stage. Synthesis
# takes its target as uncertainty. The targets are release 1.4's margins,
# fixed here apart from the margins below: lower ones after detailed
# placement and the tree saved 0.05 mW and cost the functional paths
# 60 ps (the plan, section 12.6, run R28). Global route repairs to the goal
# plus the 60 ps of optimism that the stage may keep.
set setup_target(synth)        210
set setup_target(detail_place) 200
set setup_target(cts)          120
set setup_target(groute)       120
set setup_target(eco)          0

# Setup slack that the block keeps at sign-off, the figure of release 1.0
# rounded up
set setup_goal                 60

# Hold slack in ps that the hold repairs leave at FF over the functional
# and both test modes. The ECO repairs on the extraction itself, which
# sign-off reads alike (the plan, section 9.5).
set hold_target(cts)    20
set hold_target(groute) 20
set hold_target(eco)    0

# ----------------------------------------------------------------------------
#  Stage margins
# ----------------------------------------------------------------------------

# How far each stage's slack may stand above the extracted slack of the
# same endpoint, tested on every build and never used to build it. Each is
# the one-sided tolerance bound (mean plus 3.188 standard deviations, 95%
# of builds at 95% confidence) of the stage's worst optimism over the
# 1,000 worst extracted endpoints in eight builds of this flow with placer
# seeds 2 to 9, rounded up to 5 ps (the plan, section 12.5, run R35). The
# sign-off build uses seed 1. The tree's hold is repaired again at global
# route, so its hold margin is reported, not tested.
set setup_margin(synth)        290
set setup_margin(floorplan)    495
set setup_margin(place)        235
set setup_margin(detail_place) 220
set setup_margin(cts)          210
set setup_margin(groute)       100

set hold_margin(cts)    15
set hold_margin(groute) 20
