# ============================================================================
#  vrd_1200.tcl    Speed grade vrd_1200: 1.2 GHz, 0.833 ns in the functional mode
# ============================================================================
#
# Sourced by flow/settings.tcl when the build's VRD_GRADE is vrd_1200. The
# period itself stands in the constraints (flow/constraints/vrd_timing.sdc).

# ----------------------------------------------------------------------------
#  Repair targets
# ----------------------------------------------------------------------------

# Setup slack in ps that each repair leaves at its own stage, release 1.4's
# margins fixed apart from the margins below, as for the 1.05 GHz grade.
# Global route repairs to the goal plus the 60 ps of optimism that the
# stage may keep.
set setup_target(synth)        170
set setup_target(detail_place) 225
set setup_target(cts)          175
set setup_target(groute)       70
set setup_target(eco)          0

# Setup slack that the block keeps at sign-off. The grade's target is 0 ps
# at SS on every placer seed.
set setup_goal                 10

# Hold slack in ps that the hold repairs leave at FF over the functional
# and both test modes
set hold_target(cts)    15
set hold_target(groute) 15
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
set setup_margin(synth)        170
set setup_margin(floorplan)    360
set setup_margin(place)        240
set setup_margin(detail_place) 250
set setup_margin(cts)          225
set setup_margin(groute)       70

set hold_margin(cts)    10
set hold_margin(groute) 15
