# ============================================================================
#  func.sdc    Sign-off constraints of the functional mode
# ============================================================================

set vrd_mode func
set vrd_case_analysis 1
source [file join [file dirname [info script]] vrd_timing.sdc]
