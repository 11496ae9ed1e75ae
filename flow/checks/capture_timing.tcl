# ============================================================================
#  capture_timing.tcl    Scan capture setup and hold on the routed block
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts common.tcl]
source [file join [file dirname [file normalize [info script]]] path_summary.tcl]
set ::clock_tree_built 1
load_stage final/vrd {SS FF}

foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/final/vrd.$corner.spef
}

# ----------------------------------------------------------------------------
#  Ring-domain registers
# ----------------------------------------------------------------------------

# Walk forward from the clock mux through clock buffers, inverters and
# gates. Any other cell met on a CLK pin is a register of the ring domain.
set block [ord::get_db_block]
set mux [$block findInst u_ring_clock_mux.u_mux]
set pending [list [[$mux findITerm Y] getNet]]
array set visited {}
set ring_clock_pins {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists visited([$net getName])]} continue
    set visited([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set passes [expr {([regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A") || ([regexp {^ICG} $master] && $pin eq "CLK")}]
        if {$passes} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        } elseif {$pin eq "CLK"} {
            lappend ring_clock_pins [sta::db_to_sta_pin $iterm]
        }
    }
}

# The lockup latches carry only shift data, which the shift mode times, so
# they are kept out of both domains.
set ring_names {}
foreach cell [get_cells -of_objects $ring_clock_pins] { dict set ring_names [get_full_name $cell] 1 }
set ring_cells {}
set core_cells {}
set lockups 0
foreach cell [all_registers -cells] {
    if {[string match scan_lockup_* [get_full_name $cell]]} {
        incr lockups
    } elseif {[dict exists $ring_names [get_full_name $cell]]} {
        lappend ring_cells $cell
    } else {
        lappend core_cells $cell
    }
}

# ----------------------------------------------------------------------------
#  Slack
# ----------------------------------------------------------------------------

set failures {}
file mkdir $build_dir/reports
set report [open $build_dir/reports/capture_timing.txt w]
puts $report [format "Registers: %d core, %d ring, %d lockup latches" [llength $core_cells] [llength $ring_cells] $lockups]
puts $report ""
puts $report [format "%-14s %-7s %-6s %10s %12s" Paths Corner Check Endpoints "Worst (ps)"]

set checks {SS max setup FF min hold}
foreach {corner delay check} $checks {
    set worst [worst_slack_at $corner $delay]
    puts $report [format "%-14s %-7s %-6s %10s %12.1f" "every path" $corner $check - $worst]
    if {$worst < 0} { lappend failures "every path $check at $corner" }
    puts [format "%-4s %-26s worst %.1f ps" [expr {$worst < 0 ? "FAIL" : "PASS"}] "every path $check at $corner" $worst]
}

set paths_file $build_dir/reports/capture_timing.paths.txt
file delete $paths_file
foreach {name from to} [list core_to_ring $core_cells $ring_cells ring_to_core $ring_cells $core_cells] {
    foreach {corner delay check} $checks {
        set ends [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "nan"}]
        puts $report [format "%-14s %-7s %-6s %10d %12s" $name $corner $check [llength $ends] \
                          [expr {[llength $ends] ? [format %.1f $worst] : "-"}]]
        set word PASS
        if {![llength $ends]} {
            lappend failures "no $name paths at $corner"
            set word FAIL
        } elseif {$worst < 0} {
            lappend failures "$name $check at $corner"
            set word FAIL
        }
        puts [format "%-4s %-26s %d endpoints, worst %s ps" $word "$name $check at $corner" [llength $ends] \
                  [expr {[llength $ends] ? [format %.1f $worst] : "-"}]]
        report_checks -from $from -to $to -path_delay $delay -scenes $corner \
            -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance} >> $paths_file
    }
}

# The rows "every path" hold the scan inputs and other paths that capture
# shares with the shift and functional modes; the crossing rows hold only
# paths between the two clock domains.
puts $report ""
puts $report "Worst crossing paths, ps"
foreach {name from to} [list core_to_ring $core_cells $ring_cells ring_to_core $ring_cells $core_cells] {
    foreach {corner delay check} $checks {
        write_paths $report "$name $check at $corner" [list -from $from -to $to -path_delay $delay -scenes $corner] 3
    }
}

puts $report ""
report_corner_slack capture $report
puts $report ""
puts $report [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]
close $report

if {[llength $failures]} {
    puts "capture timing failed: [join $failures {, }]"
    exit 1
}
puts "capture timing passed"
