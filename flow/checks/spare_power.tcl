# ============================================================================
#  spare_power.tcl    Power of the spare cells at the typical corner
# ============================================================================
#
# The spare groups and the revision's opposite ties are tied and unclocked,
# so they draw leakage alone. One session with the typical corner reads the
# final stage and writes the power of the spare_ cells, by group of the
# power report, against the whole block's leakage from the same libraries,
# to VRD_REPORT. The block's total power is the sign-off run's, whose
# activity this session does not have.
#
# VRD_STAGE    stage to read (13_eco)
# VRD_REPORT   report file

source [file join [file dirname [info script]] .. scripts common.tcl]
set ::clock_tree_built 1
load_stage $::env(VRD_STAGE) TT

set spares [get_cells -quiet spare_*]
if {![llength $spares]} { error "spare power: no spare_ cells in $::env(VRD_STAGE)" }

# Sum of the per-instance lines of report_power, in W; every spare cell
# must have its line
proc spare_power {cells} {
    set text [with_output_to_variable out { report_power -instances $cells -digits 9 }]
    set text $out
    set sums {0.0 0.0 0.0 0.0}
    set lines 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> internal switching leakage total name]} continue
        set sums [lmap sum $sums value [list $internal $switching $leakage $total] { expr {$sum + $value} }]
        incr lines
    }
    if {$lines != [llength $cells]} { error "spare power: $lines lines for [llength $cells] spare cells in the power report" }
    return $sums
}

# Leakage of the whole block in W, from the Total line of the group report
proc block_leakage {} {
    set text [with_output_to_variable out { report_power -digits 9 }]
    set text $out
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "spare power: no Total line in the power report"
    }
    return $leakage
}

lassign [spare_power $spares] spare_internal spare_switching spare_leakage spare_total
set block_leakage [block_leakage]
set file [open $::env(VRD_REPORT) w]
puts $file "Spare cells at TT, $::env(VRD_STAGE): [llength $spares] cells"
puts $file [format "  spare cells   internal %.3g  switching %.3g  leakage %.3g  total %.3g uW" \
    [expr {1e6 * $spare_internal}] [expr {1e6 * $spare_switching}] [expr {1e6 * $spare_leakage}] [expr {1e6 * $spare_total}]]
puts $file [format "  whole block   leakage %.3f mW, of which the spare cells %.2g%%" \
    [expr {1e3 * $block_leakage}] [expr {100.0 * $spare_leakage / $block_leakage}]]
close $file
puts "spare power: [llength $spares] cells, [format %.3g [expr {1e6 * $spare_total}]] uW"
