# ============================================================================
#  capture.sdc    Scan capture: one clock on both domains
# ============================================================================

# The shift mode gives clk at 10 ns, the ring ports on clk and no crossing
# exceptions. Its case analysis is replaced by the capture levels below.
set vrd_mode shift
set vrd_case_analysis 0
source [file join [file dirname [info script]] vrd_timing.sdc]

# test_mode high hands the ring domain clk through the clock mux, and
# scan_en low opens the functional paths, so every crossing between the
# core and ring domains is timed here as an ordinary path of clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
