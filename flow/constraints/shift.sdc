# ============================================================================
#  shift.sdc    Sign-off constraints of the scan shift mode
# ============================================================================

set vrd_mode shift
set vrd_case_analysis 1
source [file join [file dirname [info script]] vrd_timing.sdc]
