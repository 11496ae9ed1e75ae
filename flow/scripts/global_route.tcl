# ============================================================================
#  global_route.tcl    Global route, timing from its estimate, repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 9_cts {SS FF}
mark_cells

foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# An overflow is an error here, so a route that does not fit stops the build
global_route -congestion_report_file $build_dir/reports/10_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "routed" stdout

# ----------------------------------------------------------------------------
#  Spacing of late long nets
# ----------------------------------------------------------------------------

# The estimate takes a neighbour on every second track, but the detailed
# router packs long nets on their neighbours' tracks over the banks and the
# scorer, where their coupling came out up to three times the estimate's.
# The long nets of the latest paths keep the next track free instead. The
# rule spans M2 to M7 alike, because with M2 and M3 left plain the global
# router took them there, where the detailed router did not.
create_ndr -name late_space -spacing $late_net_spacing

set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}

# Pins on both sides of a macro, within its height
proc crosses_macro {xs ys} {
    set left   [tcl::mathfunc::min {*}$xs]
    set right  [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top    [tcl::mathfunc::max {*}$ys]
    foreach box $::macro_boxes {
        if {$left < [$box xMin] && $right > [$box xMax] && $bottom < [$box yMax] && $top > [$box yMin]} {
            return 1
        }
    }
    return 0
}

# Length of each signal net's global route in um, from its guides
proc route_lengths {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lengths [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set length 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
        dict set lengths [$net getName] [expr {$length / double($dbu)}]
    }
    return $lengths
}

proc space_late_nets {{skip_crossing 0} {skip_nets {}}} {
    set skip [dict create]
    foreach name $skip_nets { dict set skip $name 1 }
    set slacks {}
    foreach pin [setup_endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e20} { lappend slacks $slack }
    }
    set slacks [lsort -real $slacks]
    set late_slack [lindex $slacks [expr {min([llength $slacks], $::late_net_ends) - 1}]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set spaced 0
    set spaced_length 0.0
    set crossing 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
        if {[dict exists $skip [$net getName]]} continue
        set driver ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            lappend xs $x
            lappend ys $y
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [llength $xs] < 2} continue
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span < $::late_net_length} continue
        set slack [get_property [sta::db_to_sta_pin $driver] slack_max]
        if {$slack eq "" || $slack > $late_slack} continue
        if {$skip_crossing && [crosses_macro $xs $ys]} {
            incr crossing
            continue
        }
        assign_ndr -ndr late_space -net [$net getName]
        incr spaced
        set spaced_length [expr {$spaced_length + $span}]
    }
    puts [format "late nets: %d more nets of %.0f um or more at %.1f ps or less, %.0f um between their pins" \
        $spaced $::late_net_length $late_slack $spaced_length]
    if {$skip_crossing} { puts "late nets: $crossing across a macro left plain" }
    return $spaced
}

set plain_lengths [route_lengths]
space_late_nets
global_route -congestion_report_file $build_dir/reports/10_groute.congestion.rpt -verbose

# A ruled net that the router sent round loses the rule, and the block is
# routed again. The macros block M1 to M4, and M5 and M7 run vertically, so
# M6 is the only layer across a bank column. Where more ruled nets had to
# cross a column than its M6 tracks could hold, the router sent hundreds
# round it, up to 270 um for a 40 um net, and the estimate read their long
# runs on M3 and M5 where the detailed router took M7.
set sent_round 0
dict for {name length} [route_lengths] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getNonDefaultRule] eq "NULL" || ![dict exists $plain_lengths $name]} continue
    set plain [dict get $plain_lengths $name]
    if {$length > 1.25 * $plain + 10.0} {
        $net setNonDefaultRule NULL
        incr sent_round
    }
}
puts "late nets: $sent_round sent round with the rule, left plain"
if {$sent_round} {
    global_route -congestion_report_file $build_dir/reports/10_groute.congestion.rpt -verbose
}

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------

# The repairs time the ruled nets at the plain values (plan, section 9.3):
# their rules are lifted before the incremental route begins and put back
# after it ends
set lifted [estimate_routes]
report_corner_slack "routed, late nets spaced" stdout
add_test_modes
estimate_parasitics -global_routing
global_route -start_incremental
repair_begin
repair_design
repair_end "design"
note_added_cells "design repair"
repair_begin
repair_timing -setup -setup_margin $setup_target(groute) {*}$::env(VRD_REPAIR_OPTIONS)
repair_end "setup, few cells"
note_added_cells "setup repair"

# What the first repair leaves under the target is resized
repair_begin
repair_timing -setup -setup_margin $setup_target(groute) {*}$::env(VRD_ROUTE_REPAIR_OPTIONS)
repair_end "setup, sizing"
note_added_cells "setup repair"
repair_begin
repair_hold $hold_target(groute) $setup_target(groute)
repair_end "hold"
note_added_cells "hold repair"
detailed_placement

# The repairs' new nets, and the nets that they made late, get the rule
# before the routes are brought up to date. Those that no repair touched
# keep their routes, since routing the whole block again moved long nets
# onto M3 with detours that the detailed router did not take. Those across
# a macro stay plain, because the update routes them one by one round the
# others. Ruled, they took the nets beside them the long way too, over
# 1,000 nets across the bank columns on one build.
estimate_parasitics -global_routing
space_late_nets 1 [dict keys $lifted]
global_route -end_incremental
check_placement -verbose

# The lifted rules go back once the update has ended, on every lifted net
# that the repairs left in place. Those that a repair touched were routed
# again by the update without their rule and keep it for the detailed
# router all the same.
set block [ord::get_db_block]
set removed [llength [lmap name [dict keys $lifted] { if {[$block findNet $name] ne "NULL"} continue; set name }]]
restore_rules $lifted
puts "late nets: [expr {[llength $lifted] / 2 - $removed}] rules put back, $removed nets removed by the repairs"

report_wire_length -summary -global_route
save_stage 10_groute { set lifted [estimate_routes] }
