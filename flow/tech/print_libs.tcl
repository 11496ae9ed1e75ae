# ============================================================================
#  print_libs.tcl    Slow-corner Liberty files of the technology set-up
# ============================================================================

source [lindex $argv 0]
puts [concat $libs(SS) $macro_libs]
