# ============================================================================
#  flow.sdc    Layout constraints: functional clocks, test inputs free
# ============================================================================

set vrd_mode func
set vrd_case_analysis 0
source [file join [file dirname [info script]] vrd_timing.sdc]

# test_mode is left free, so the core clock would also reach the ring domain
# through the clock mux at the functional period. That leg is cut here and
# timed at the shift period in the shift mode.
set_disable_timing -from A1 -to Y [get_cells u_ring_clock_mux.u_mux]
