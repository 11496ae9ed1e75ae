# ============================================================================
#  worst_paths.tcl    Worst setup and hold paths of the routed block
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts common.tcl]
source [file join [file dirname [file normalize [info script]]] path_summary.tcl]
set mode $::env(VRD_MODE)
set ::clock_tree_built 1
load_stage final/vrd {SS FF}

foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/final/vrd.$corner.spef
}

file mkdir $build_dir/reports
set summary [open $build_dir/reports/worst_paths.$mode.txt w]
set details [open $build_dir/reports/worst_paths.$mode.full.txt w]
puts $summary "Worst paths of mode $mode on the extracted final block, ps. Depth counts the"
puts $summary "cells after the launching register, cells and wires their delays, and skew"
puts $summary "the capture clock's delay with pessimism removal less the launch clock's."
puts $summary ""
puts $details [write_paths $summary "Setup at SS" {-path_delay max -scenes SS} 5]
puts $details [write_paths $summary "Hold at FF" {-path_delay min -scenes FF} 5]
puts $details [write_paths $summary "Setup at SS, register to register" {-path_delay max -scenes SS} 1 \
    [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
close $summary
close $details
