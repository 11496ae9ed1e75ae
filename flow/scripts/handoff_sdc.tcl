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

# The constraints measure the clock arrivals as they are read, so the
# parasitics of every corner come first
foreach corner $corners {
    read_spef -corner $corner $out/vrd.$corner.spef
}

set ::clock_tree_built 1
read_sdc [file join $flow_dir constraints $mode.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
#  Reference pins
# ----------------------------------------------------------------------------

# Sign-off reads the constraints in one session a corner, where each budget
# counts from the register nearest that corner's mean arrival, while the top
# reads this one file at every corner. A hold budget counts from the early
# arrival of its register and a setup budget from the late one, and the
# midpoint that at_mean_arrival ranks by over three corners left the early
# arrival of the shift register 2.51 ps from sign-off's at SS. Each clock's
# budgets therefore count from the register whose early and late arrivals lie
# nearest those of the sign-off registers at every corner, measured as
# /opt/signoff/sdc.tcl measures them.
set reference_pins {}
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} continue

    # Early and late arrival of the rising clock at each register
    set arrivals {}
    foreach pin [dict keys $pins] {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key source corner edge
                if {$source eq $name && $edge eq "rise"} { dict set times $corner $side $time }
            }
        }
        if {[dict size $times] == [llength $corners]} { dict set arrivals [get_full_name $pin] $times }
    }

    # The register of each corner's sign-off session
    set signoff {}
    foreach corner $corners {
        set mean [dict get $means $corner]
        set ranked [lmap {pin times} $arrivals {
            list [expr {abs(([dict get $times $corner min] + [dict get $times $corner max]) / 2 - $mean)}] $pin
        }]
        dict set signoff $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    }

    set ranked [lmap {pin times} $arrivals {
        set gap 0
        foreach corner $corners {
            set target [dict get $arrivals [dict get $signoff $corner] $corner]
            foreach side {min max} {
                set gap [expr {max($gap, abs([dict get $times $corner $side] - [dict get $target $side]))}]
            }
        }
        list $gap $pin
    }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap pin
    dict set reference_pins $name $pin

    foreach corner $corners {
        set target [dict get $signoff $corner]
        set early [expr {1e12 * ([dict get $arrivals $pin $corner min] - [dict get $arrivals $target $corner min])}]
        set late  [expr {1e12 * ([dict get $arrivals $pin $corner max] - [dict get $arrivals $target $corner max])}]
        puts [format "Reference %s %s: sign-off register %s, early %+.2f ps, late %+.2f ps" $name $corner $target $early $late]
    }
    puts [format "Reference %s: %s, within %.2f ps of the sign-off registers" $name $pin [expr {1e12 * $gap}]]
}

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
    if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]
        && [dict exists $reference_pins $clock]} {
        set line [string map [list "\{$pin\}" "\{[dict get $reference_pins $clock]\}"] $line]
    }
    if {[string match set_timing_derate* $line]} {
        if {[dict exists $derates $line]} continue
        dict set derates $line 1
    }
    lappend kept $line
}
set file [open $sdc_out w]
puts $file [join $kept \n]
close $file
