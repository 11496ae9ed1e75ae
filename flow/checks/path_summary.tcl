# ============================================================================
#  path_summary.tcl    Slack, depth and delay shares of timing paths
# ============================================================================

# One line of a full report: increment, time, edge, pin and cell
proc path_pin_line {line} {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> increment time pin]} {
        return [list $increment $pin]
    }
    return {}
}

# Slack, depth and the parts of the path's delay, from its full report:
# cell delay on output pins, wire delay on input pins, and the clock skew as
# the capture clock's delay and pessimism removal less the launch clock's
proc path_summary {report} {
    set launch 0.0
    set capture 0.0
    set crpr 0.0
    set cells 0.0
    set wires 0.0
    set depth 0
    set slack ""
    set side launch
    set first_output 1
    foreach line [split $report \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> increment]} {
            if {$side eq "launch"} { set launch $increment } else { set capture $increment }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> increment]} {
            set crpr $increment
        } elseif {[regexp {data arrival time} $line]} {
            set side capture
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
            set slack $value
        } elseif {$side eq "launch" && [llength [set found [path_pin_line $line]]]} {
            lassign $found increment pin
            set object [get_pins -quiet $pin]
            if {![llength $object]} continue
            if {[get_property $object direction] eq "output"} {
                set cells [expr {$cells + $increment}]
                if {$first_output} { set first_output 0 } else { incr depth }
            } else {
                set wires [expr {$wires + $increment}]
            }
        }
    }
    list $slack $depth $cells $wires [expr {$capture + $crpr - $launch}]
}

# The worst paths of one kind, a line each, with their full reports returned
# SELECTION narrows the search alone, since each path is then reported
# from its own start to its own end
proc write_paths {channel title arguments count {selection {}}} {
    puts $channel "$title"
    puts $channel [format "  %-8s %5s %8s %8s %8s  %-44s %s" Slack Depth Cells Wires Skew Startpoint Endpoint]
    set ends [find_timing_paths {*}$arguments {*}$selection -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 [expr {$count - 1}]]
    if {![llength $ends]} { error "no paths for $title" }
    set details {}
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        with_output_to_variable report {
            report_checks {*}$arguments -from [get_property $end startpoint] -to [get_property $end endpoint] \
                -format full -fields {input_pins} -digits 1
        }
        lassign [path_summary $report] slack depth cells wires skew
        puts $channel [format "  %8.1f %5d %8.1f %8.1f %+8.1f  %-44s %s" $slack $depth $cells $wires $skew $start $finish]
        append details $report
    }
    puts $channel ""
    return $details
}
