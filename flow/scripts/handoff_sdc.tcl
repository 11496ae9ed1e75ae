# ============================================================================
#  handoff_sdc.tcl    Stand-alone constraints of one mode of the final block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set mode $::env(VRD_MODE)
set out $::env(VRD_HANDOFF)

# Read in the open timer, as sign-off and the top read it. Each port budget
# counts from a register that this timer clocks: with scan_en held high it
# passes no edge through the clock gates, so a register behind one would
# leave every shift-mode port untimed.
set corners {SS TT FF}
read_views $corners
read_def $build_dir/final/vrd.def

# The parasitics of every corner come ahead of the constraints, so that the
# reference pins are the registers nearest the mean arrival at all three
foreach corner $corners {
    read_spef -corner $corner $out/vrd.$corner.spef
}

set ::clock_tree_built 1
read_sdc [file join $flow_dir constraints $mode.sdc]
set_propagated_clock [all_clocks]

# write_sdc resolves every budget to a number and a reference pin, so the
# file needs neither the port-budget procedures nor the project's scripts
set sdc_out $out/vrd_$mode.sdc
write_sdc $sdc_out

# Each driver names the SS library and each macro derate comes once for every
# corner. The library is dropped, so that the driver is found at any corner,
# and every derate is kept once.
set file [open $sdc_out]
set lines [split [string trimright [read $file] \n] \n]
close $file
set kept {}
set derates {}
foreach line $lines {
    regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
    if {[string match set_timing_derate* $line]} {
        if {[dict exists $derates $line]} continue
        dict set derates $line 1
    }
    lappend kept $line
}
set file [open $sdc_out w]
puts $file [join $kept \n]
close $file
