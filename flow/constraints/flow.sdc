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

# scan_en and test_mode move only in test mode, where clk runs at the shift
# period, so their paths are bounded to 40% of that period, as the scan
# ports are in the shift mode, and not to the functional period. Their hold
# checks stay, so that hold is still repaired on them.
set shift_period 10000
set_max_delay [expr {0.4 * $shift_period}] -from [get_ports {scan_en test_mode}]
