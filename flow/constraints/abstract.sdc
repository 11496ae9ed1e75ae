# ============================================================================
#  abstract.sdc    Functional constraints for the block's timing views
# ============================================================================

set vrd_mode func
set vrd_case_analysis 1
set vrd_port_drivers 0
source [file join [file dirname [info script]] vrd_timing.sdc]
