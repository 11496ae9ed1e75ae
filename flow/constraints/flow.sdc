# ============================================================================
#  flow.sdc    Layout constraints: functional clocks, test inputs free
# ============================================================================

set vrd_mode func
set vrd_case_analysis 0

# test_mode is left free, so the core clock would also reach the ring domain
# through the clock mux at the functional period. That leg is cut here and
# timed at the shift period in the shift mode. It is cut before the port
# budgets are set, or their reference register can be a ring register that
# clk reaches only through that leg, and the budgets then count from the
# clock source (placer seed 4 of run R29).
set_disable_timing -from A1 -to Y [get_cells u_ring_clock_mux.u_mux]
source [file join [file dirname [info script]] vrd_timing.sdc]

# scan_en and test_mode move only in test mode, where clk runs at the shift
# period, so their paths are bounded to 40% of that period, as the scan
# ports are in the shift mode, and not to the functional period. Their hold
# checks stay, so that hold is still repaired on them.
# Slew is held to 120 ps in the flow, below the library's limits. Weak
# drivers on long nets had reached 200 ps, where the wire estimates' errors
# moved path delay by up to 60 ps against extraction.
set_max_transition 120 [current_design]

set shift_period 10000
set_max_delay [expr {0.4 * $shift_period}] -from [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
#  Clock estimate before the tree
# ----------------------------------------------------------------------------

# Ideal clocks see neither the tree's skew and derates, nor the macros'
# clocks, which arrive 50 to 60 ps ahead of the registers', nor the hold
# buffers that repair puts on paths into the macros once the tree is built.
# Until then each is given as an allowance, measured on the tree of the
# build of fbdb1b7, so that slack before the tree foretells slack after
# extraction. The stage's own setup margin comes on top where a stage sets
# stage_margin.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    if {![info exists ::stage_margin]} { set ::stage_margin 0 }

    # Mean cost of skew and derates at the registers' clock pins
    set tree_allowance 15

    # Lead of the macros' clocks, with the derates on their branches
    set macro_lead 80

    # Hold buffers on the bank addresses, the bitmap data and valid
    set bank_hold_allowance   60
    set bitmap_hold_allowance 180
    set valid_hold_allowance  130

    # Synthesis counts port budgets from the clock source unless a latency
    # is given, which would credit every input with the tree's depth
    set_clock_latency 0 [all_clocks]

    set register_uncertainty [expr {$setup_uncertainty + $tree_allowance + $::stage_margin}]
    set macro_uncertainty    [expr {$setup_uncertainty + $macro_lead + $::stage_margin}]
    set_clock_uncertainty -setup $register_uncertainty [all_clocks]

    set macros [get_cells -filter "ref_name =~ fakeram*" *]
    set banks  [get_cells -filter "ref_name == fakeram7_256x256" *]
    set_clock_uncertainty -setup $macro_uncertainty \
        [get_pins -of_objects $macros -filter "is_clock == true"]
    set_clock_uncertainty -setup [expr {$macro_uncertainty + $bank_hold_allowance}] \
        [get_pins -of_objects $banks -filter "is_clock == true"]

    # bitmap_data reaches only the bitmap buffer's write data, and
    # bitmap_valid its enable among other loads
    set_input_delay {*}$core_outside -max [expr {$bitmap_budget + $bitmap_hold_allowance}] \
        [get_ports bitmap_data*]
    set_input_delay {*}$core_outside -max [expr {$bitmap_budget + $valid_hold_allowance}] \
        [get_ports bitmap_valid]
}
