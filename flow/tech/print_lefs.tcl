# ============================================================================
#  print_lefs.tcl    LEF files of the technology set-up
# ============================================================================

source [lindex $argv 0]
puts [concat $tech_lef $cell_lefs $macro_lefs]
