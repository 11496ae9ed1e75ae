# ============================================================================
#  shift.sdc    Sign-off constraints of the scan test modes
# ============================================================================

set vrd_mode shift
set vrd_case_analysis 0
source [file join [file dirname [info script]] vrd_timing.sdc]

# test_mode high hands the ring domain clk through the clock mux. scan_en
# is left free, so that its paths to the scan flops and the clock gates'
# test enables are timed at the shift period, with the shift paths and the
# capture paths of both domains.
set_case_analysis 1 [get_ports test_mode]
