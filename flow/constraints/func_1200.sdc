# ============================================================================
#  func_1200.sdc    Sign-off constraints of the functional mode, 1.2 GHz grade
# ============================================================================

set vrd_grade vrd_1200
source [file join [file dirname [info script]] func.sdc]
